# LEAF_DEF=x.def openroad -exit scripts/leaf_spares.tcl
# Loads on the clock leaf of each register that the two planned changes touch: the alignment
# loop and the lane registers of the transmit band. Exit 1 if a leaf has no spare load left.

if {![info exists ::env(LEAF_DEF)] || ![file readable $::env(LEAF_DEF)]} {
    puts "CANNOT RUN no readable LEAF_DEF"
    exit 2
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach lef [list sg13g2_tech sg13g2_stdcell RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist] {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(LEAF_DEF)
set block [ord::get_db_block]

set fanout_limit 8
set patterns {u_align.* u_tx.bit_s8* u_tx.valid_s8* u_tx.bit_s9* u_tx.valid_s9*}
set full 0
foreach pattern $patterns {
    set leaves {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![string match $pattern $name]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        dict set leaves [[$clock getNet] getName] [llength [[$clock getNet] getITerms]]
    }
    if {[dict size $leaves] == 0} {
        puts "CANNOT RUN no clocked register matches $pattern"
        exit 2
    }
    # a net's terms include its driver
    set loads [lmap {net count} $leaves {expr {$count - 1}}]
    set most [tcl::mathfunc::max {*}$loads]
    puts [format "%-18s leaves %3d  loads %d to %d  spare %d" $pattern [dict size $leaves] \
        [tcl::mathfunc::min {*}$loads] $most [expr {$fanout_limit - $most}]]
    if {$most >= $fanout_limit} {
        incr full
    }
}
if {$full > 0} {
    puts "FAIL $full groups have a full leaf"
    exit 1
}
puts "PASS"
