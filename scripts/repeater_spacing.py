#!/usr/bin/env python3
"""Repeater spacing and delay per millimetre of a clock trunk at the slow corner.

Chains of identical repeaters are timed by OpenSTA (inside openroad) with
distributed RC wires whose per-micron values come from an OpenRCX extraction
of a victim wire between two neighbours, using the platform's own rules.
"""

import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2")
LIBERTY = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
TECH_LEF = os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(PLATFORM, "lef", "sg13g2_stdcell.lef")
SET_RC = os.path.join(PLATFORM, "setRC.tcl")
RCX_RULES = os.path.join(PLATFORM, "IHP_rcx_patterns.rules")

MASTERS = ["sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16",
           "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16"]
LAYERS = ["Metal4", "Metal5"]
VIA_CUTS = {"Metal4": ["Via1", "Via2", "Via3"],
            "Metal5": ["Via1", "Via2", "Via3", "Via4"]}

# wire rules: width and the gap to a neighbour on the nearest legal track
RULES = {
    "default": {"width_factor": 1, "spacing_factor": 1},
    "2w2s": {"width_factor": 2, "spacing_factor": 2},
}

SEGMENT_UM = 25.0
RCX_LENGTH_UM = 1000.0


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def run(command, cwd, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        text = log.read()
    if result.returncode != 0:
        fail(f"{' '.join(command)} exited {result.returncode}, see {log_path}")
    if re.search(r"^\[ERROR", text, re.M):
        fail(f"{' '.join(command)} reported an error, see {log_path}")
    return text


# technology data

def read_lef_layers(path):
    layers = {}
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {}
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name in LAYERS:
                layer = layers[name]
                if words[0] == "SPACINGTABLE":
                    layer["in_table"] = True
                elif layer.get("in_table"):
                    if words[0] == "WIDTH" and float(words[1]) == 0.0:
                        layer["spacing"] = float(words[2])
                    if words[-1] == ";":
                        layer["in_table"] = False
                elif words[0] == "WIDTH":
                    layer["width"] = float(words[1])
                elif words[0] == "PITCH":
                    layer["pitch"] = float(words[1])
                elif words[0] == "RESISTANCE" and words[1] == "RPERSQ":
                    layer["rpersq"] = float(words[2])
                elif words[0] == "CAPACITANCE" and words[1] == "CPERSQDIST":
                    layer["cpersq"] = float(words[2])
                elif words[0] == "EDGECAPACITANCE":
                    layer["edgecap"] = float(words[1])
    for layer_name in LAYERS:
        for key in ("width", "pitch", "rpersq", "cpersq", "edgecap", "spacing"):
            if key not in layers.get(layer_name, {}):
                fail(f"{path}: no {key} for {layer_name}")
    return layers


def read_set_rc(path):
    layers = {}
    vias = {}
    pattern = re.compile(r"set_layer_rc\s+(-via\s+)?(?:-layer\s+)?(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?")
    with open(path) as tcl:
        for line in tcl:
            match = pattern.search(line)
            if not match:
                continue
            if match.group(1):
                vias[match.group(2)] = float(match.group(3)) * 1e3
            else:
                layers[match.group(2)] = {"r_ohm_um": float(match.group(3)) * 1e3,
                                          "c_ff_um": float(match.group(4)) * 1e3}
    for layer_name in LAYERS:
        if layer_name not in layers:
            fail(f"{path}: no set_layer_rc for {layer_name}")
        for via in VIA_CUTS[layer_name]:
            if via not in vias:
                fail(f"{path}: no resistance for {via}")
    return layers, vias


def wire_geometry(lef_layer, rule):
    width = lef_layer["width"] * RULES[rule]["width_factor"]
    wanted_gap = lef_layer["spacing"] * RULES[rule]["spacing_factor"]
    pitch = lef_layer["pitch"]
    neighbour_width = lef_layer["width"]
    tracks = 1
    while tracks * pitch - (width + neighbour_width) / 2 < wanted_gap - 1e-9:
        tracks += 1
    gap = tracks * pitch - (width + neighbour_width) / 2
    return width, gap, tracks


def lef_rc(lef_layer, width):
    r_ohm_um = lef_layer["rpersq"] / width
    c_ff_um = (lef_layer["cpersq"] * width + 2 * lef_layer["edgecap"]) * 1e3
    return r_ohm_um, c_ff_um


def extract_rc(out_dir, lef_layers):
    # each victim lies between two grounded neighbours on the nearest legal tracks
    rcx_dir = os.path.join(out_dir, "rcx")
    os.makedirs(rcx_dir, exist_ok=True)
    dbu = 1000
    length = int(RCX_LENGTH_UM * dbu)
    nets = []
    offset = 20 * dbu
    for layer_name in LAYERS:
        lef_layer = lef_layers[layer_name]
        vertical = layer_name == "Metal4"
        for rule in RULES:
            width, gap, tracks = wire_geometry(lef_layer, rule)
            step = int(round(tracks * lef_layer["pitch"] * dbu))
            base = offset + step
            for index, position in enumerate((base - step, base, base + step)):
                wire_width = width if index == 1 else lef_layer["width"]
                name = f"{layer_name}_{rule}_{'victim' if index == 1 else 'side' + str(index)}"
                nets.append((name, layer_name, vertical, position, int(round(wire_width * dbu)), index == 1, rule))
            offset = base + step + 20 * dbu
    size = offset + 20 * dbu
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN rcx_probe ;",
             f"UNITS DISTANCE MICRONS {dbu} ;",
             f"DIEAREA ( 0 0 ) ( {max(size, length + 40 * dbu)} {max(size, length + 40 * dbu)} ) ;"]
    victims = [net for net in nets if net[5]]
    wide_width = int(round(lef_layers["Metal4"]["width"] * RULES["2w2s"]["width_factor"] * dbu))
    wide_gaps = {name: int(round(lef_layers[name]["spacing"] * RULES["2w2s"]["spacing_factor"] * dbu)) for name in LAYERS}
    # the reader wants every routing layer in a rule, so the others get twice their own width
    with open(TECH_LEF) as lef:
        lef_text = lef.read()
    other_layers = re.findall(r"^LAYER (\S+)\s+TYPE\s+ROUTING ;.*?^\s+WIDTH\s+([\d.]+) ;", lef_text, re.M | re.S)
    rule_layers = []
    for name, width in other_layers:
        if name in LAYERS:
            rule_layers.append(f"+ LAYER {name} WIDTH {wide_width} SPACING {wide_gaps[name]}")
        else:
            doubled = int(round(2 * float(width) * dbu))
            rule_layers.append(f"+ LAYER {name} WIDTH {doubled} SPACING {doubled}")
    lines.append("NONDEFAULTRULES 1 ;")
    lines.append("- rule_2w2s " + " ".join(rule_layers) + " ;")
    lines.append("END NONDEFAULTRULES")
    lines.append(f"PINS {len(victims)} ;")
    for name, layer_name, vertical, position, wire_width, _, _ in victims:
        x, y = (position, 20 * dbu) if vertical else (20 * dbu, position)
        lines.append(f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL")
        lines.append(f"  + PORT + LAYER {layer_name} ( -100 -100 ) ( 100 100 ) + FIXED ( {x} {y} ) N ;")
    lines.append("END PINS")
    lines.append(f"NETS {len(nets)} ;")
    for name, layer_name, vertical, position, wire_width, victim, _ in nets:
        start = 20 * dbu
        if vertical:
            route = f"( {position} {start} ) ( * {start + length} )"
        else:
            route = f"( {start} {position} ) ( {start + length} * )"
        pins = f"( PIN {name} ) " if victim else ""
        wide = wire_width != int(round(lef_layers[layer_name]["width"] * dbu))
        rule_text = " + NONDEFAULTRULE rule_2w2s" if wide else ""
        lines.append(f"- {name} {pins}+ ROUTED {layer_name} {route}{rule_text} ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    with open(os.path.join(rcx_dir, "probe.def"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(rcx_dir, "extract.tcl"), "w") as handle:
        handle.write(f"read_lef {TECH_LEF}\n")
        handle.write(f"read_lef {CELL_LEF}\n")
        handle.write("read_def probe.def\n\n")
        handle.write("define_process_corner -ext_model_index 0 nominal\n")
        handle.write(f"extract_parasitics -ext_model_file {RCX_RULES}\n")
        handle.write("write_spef probe.spef\n")
    run(["openroad", "-no_splash", "-exit", "-threads", "1", "extract.tcl"], rcx_dir,
        os.path.join(rcx_dir, "extract.log"))

    totals = {}
    with open(os.path.join(rcx_dir, "probe.spef")) as spef:
        text = spef.read()
    if not re.search(r"^\*C_UNIT 1 PF", text, re.M) or not re.search(r"^\*R_UNIT 1 OHM", text, re.M):
        fail("extracted SPEF is not in PF and OHM")
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text, re.M))
    for block in re.findall(r"^\*D_NET\s+(\S+)\s+(\S+)\n(.*?)^\*END", text, re.M | re.S):
        name = names.get(block[0], block[0])
        resistance = sum(float(value) for value in re.findall(r"^\d+\s+\S+\s+\S+\s+(\S+)\s*$",
                                                                  block[2].split("*RES")[-1], re.M))
        totals[name] = (float(block[1]), resistance)
    extracted = {}
    for name, layer_name, _, _, _, victim, rule in nets:
        if not victim:
            continue
        if name not in totals:
            fail(f"extracted SPEF has no net {name}")
        cap_pf, res_ohm = totals[name]
        if cap_pf <= 0 or res_ohm <= 0:
            fail(f"extracted SPEF gives no R or C on {name}")
        extracted[(layer_name, rule)] = (res_ohm / RCX_LENGTH_UM, cap_pf * 1e3 / RCX_LENGTH_UM)

    # the rules hold resistance for one width only, so a wider wire is scaled by its squares
    with open(RCX_RULES) as rules:
        rules_text = rules.read()
    for layer_name in LAYERS:
        number = int(layer_name[-1])
        table = re.search(rf"^Metal {number} RESOVER\s*\nWIDTH Table \d+ entries:\s*([\d. ]+)$", rules_text, re.M)
        if not table:
            fail(f"{RCX_RULES}: no resistance width table for {layer_name}")
        widest = max(float(width) for width in table.group(1).split())
        for rule in RULES:
            width, _, _ = wire_geometry(lef_layers[layer_name], rule)
            if width > widest + 1e-9:
                res_um, cap_um = extracted[(layer_name, rule)]
                extracted[(layer_name, rule)] = (res_um * widest / width, cap_um)
    return extracted


# liberty limits

def read_liberty_limits(path, masters):
    limits = {}
    with open(path) as lib:
        text = lib.read()
    default = re.search(r"default_max_transition\s*:\s*([\d.]+)", text)
    for master in masters:
        start = text.find(f"cell ({master})")
        if start < 0:
            fail(f"{path}: no cell {master}")
        body = text[start:text.find("\n  cell (", start + 1)]
        input_cap = re.search(r"pin \(A\)\s*\{.*?capacitance\s*:\s*([\d.]+)", body, re.S)
        max_cap = re.search(r"max_capacitance\s*:\s*([\d.]+)", body)
        max_tran = re.search(r"max_transition\s*:\s*([\d.]+)", body)
        if not input_cap or not max_cap or not (max_tran or default):
            fail(f"{path}: limits of {master} not found")
        limits[master] = {
            "input_cap": float(input_cap.group(1)),
            "max_cap": float(max_cap.group(1)),
            "max_tran": float((max_tran or default).group(1)),
        }
    return limits


# chain netlist, parasitics and timing script

def output_pin(master):
    return "Y" if "_inv_" in master else "X"


def chain_name(config, length):
    return f"{config.lower().replace('metal', 'm')}_{int(length):04d}"


def write_chain_files(work_dir, master, chains, stages, fanout, via_ohm, rc_scale, delay_calculator):
    out_pin = output_pin(master)
    verilog = ["module chain_top ("]
    ports = []
    for chain in chains:
        ports += [f"  input  i_{chain['name']}", f"  output o_{chain['name']}"]
    verilog.append(",\n".join(ports))
    verilog.append(");")
    spef = ["*SPEF \"IEEE 1481-1998\"", "*DESIGN \"chain_top\"", "*DATE \"\"", "*VENDOR \"\"",
            "*PROGRAM \"repeater_spacing.py\"", "*VERSION \"1\"", "*DESIGN_FLOW \"\"",
            "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
            "*T_UNIT 1 NS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", ""]

    for chain in chains:
        name = chain["name"]
        cells = [f"{name}_drive"] + [f"{name}_s{index}" for index in range(1, stages + 1)] + [f"{name}_load"]
        for index, cell in enumerate(cells):
            input_net = f"i_{name}" if index == 0 else f"{name}_w{index - 1}"
            output_net = f"o_{name}" if index == len(cells) - 1 else f"{name}_w{index}"
            if index < len(cells) - 1:
                verilog.append(f"  wire {output_net};")
            verilog.append(f"  {master} {cell} (.A({input_net}), .{out_pin}({output_net}));")
        for index in range(len(cells) - 1):
            for extra in range(1, fanout):
                verilog.append(f"  wire {name}_f{index}_{extra};")
                verilog.append(f"  {master} {name}_f{index}_{extra} (.A({name}_w{index}), "
                               f".{out_pin}({name}_f{index}_{extra}));")

        r_um = chain["r_ohm_um"] * rc_scale
        c_um = chain["c_ff_um"] * rc_scale
        segments = max(4, math.ceil(chain["length"] / SEGMENT_UM))
        r_segment = r_um * chain["length"] / segments
        c_segment = c_um * chain["length"] / segments
        for index in range(len(cells) - 1):
            net = f"{name}_w{index}"
            driver = f"{cells[index]}:{out_pin}"
            loads = [f"{cells[index + 1]}:A"] + [f"{name}_f{index}_{extra}:A" for extra in range(1, fanout)]
            spef.append(f"*D_NET {net} {c_segment * segments:.6f}")
            spef.append("*CONN")
            spef.append(f"*I {driver} O")
            for load in loads:
                spef.append(f"*I {load} I")
            spef.append("*CAP")
            node_caps = [0.0] * (segments + 1)
            for segment in range(segments):
                node_caps[segment] += c_segment / 2
                node_caps[segment + 1] += c_segment / 2
            for node, cap in enumerate(node_caps):
                spef.append(f"{node + 1} {net}:{node} {cap:.6f}")
            spef.append("*RES")
            resistors = [(driver, f"{net}:0", via_ohm)]
            resistors += [(f"{net}:{segment}", f"{net}:{segment + 1}", r_segment) for segment in range(segments)]
            resistors += [(f"{net}:{segments}", load, via_ohm) for load in loads]
            for number, (first, second, value) in enumerate(resistors, 1):
                spef.append(f"{number} {first} {second} {value:.6f}")
            spef.append("*END")
            spef.append("")
    verilog.append("endmodule")

    with open(os.path.join(work_dir, "chain.v"), "w") as handle:
        handle.write("\n".join(verilog) + "\n")
    with open(os.path.join(work_dir, "chain.spef"), "w") as handle:
        handle.write("\n".join(spef) + "\n")

    tcl = [f"read_liberty {LIBERTY}", "read_verilog chain.v", "link_design chain_top", "read_spef chain.spef",
           f"set_delay_calculator {delay_calculator}", "",
           "create_clock -name virtual -period 100",
           "set_input_delay 0 -clock virtual [all_inputs]",
           "set_output_delay 0 -clock virtual [all_outputs]",
           "set_input_transition 0.2 [all_inputs]",
           "set_load 0 [all_outputs]", ""]
    for chain in chains:
        for edge in ("rise", "fall"):
            tcl.append(f"puts \"@@ {chain['name']} {edge}\"")
            tcl.append(f"report_checks -{edge}_to [get_ports o_{chain['name']}] -format full "
                       f"-fields {{slew cap input_pins}} -digits 5")
    tcl.append("puts \"@@ done\"")
    with open(os.path.join(work_dir, "chain.tcl"), "w") as handle:
        handle.write("\n".join(tcl) + "\n")


PIN_LINE = re.compile(r"^\s*(?:(?P<cap>\d+\.\d+)\s+)?(?P<slew>\d+\.\d+)\s+(?P<delay>-?\d+\.\d+)\s+"
                      r"(?P<time>-?\d+\.\d+)\s+(?P<edge>[\^v])\s+(?P<pin>\S+)\s+\((?P<cell>\S+)\)")


def parse_report(text, chains, stages, fanout):
    sections = re.split(r"^@@ ", text, flags=re.M)
    if not sections or not text.rstrip().endswith("@@ done"):
        fail("timing report is incomplete")
    reports = {}
    for section in sections[1:]:
        header, _, body = section.partition("\n")
        words = header.split()
        if words == ["done"]:
            continue
        pins = {}
        for line in body.splitlines():
            if "data arrival time" in line:
                break
            match = PIN_LINE.match(line)
            if match:
                pins[match.group("pin")] = match
        reports[(words[0], words[1])] = pins

    first, last = 3, stages - 1
    results = {}
    for chain in chains:
        name = chain["name"]
        delays, far_slews, near_slews, caps = [], [], [], []
        for edge in ("rise", "fall"):
            pins = reports.get((name, edge))
            if pins is None:
                fail(f"no {edge} report for chain {name}")
            needed = [f"{name}_s{index}/A" for index in range(first, last + 1)]
            needed += [f"{name}_s{index}/{output_pin(chain['master'])}" for index in range(first, last)]
            missing = [pin for pin in needed if pin not in pins]
            if missing:
                fail(f"chain {name} {edge}: pins not in report: {', '.join(missing)}")
            start = float(pins[f"{name}_s{first}/A"].group("time"))
            end = float(pins[f"{name}_s{last}/A"].group("time"))
            delays.append((end - start) / (last - first))
            far_slews += [float(pins[f"{name}_s{index}/A"].group("slew")) for index in range(first + 1, last + 1)]
            for index in range(first, last):
                match = pins[f"{name}_s{index}/{output_pin(chain['master'])}"]
                near_slews.append(float(match.group("slew")))
                if match.group("cap") is None:
                    fail(f"chain {name} {edge}: no load capacitance on stage {index}")
                caps.append(float(match.group("cap")))
        results[name] = {"delay": max(delays), "delay_rise": delays[0], "delay_fall": delays[1],
                         "far_slew": max(far_slews), "near_slew": max(near_slews), "cap": max(caps)}
    return results


def time_master(out_dir, master, chains, stages, fanout, via_ohm, rc_scale, delay_calculator, tag):
    work_dir = os.path.join(out_dir, f"{tag}_{master}")
    os.makedirs(work_dir, exist_ok=True)
    write_chain_files(work_dir, master, chains, stages, fanout, via_ohm, rc_scale, delay_calculator)
    text = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "chain.tcl"], work_dir,
               os.path.join(work_dir, "chain.log"))
    return parse_report(text, chains, stages, fanout)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="/var/cache/piddock-repeaters")
    parser.add_argument("--masters", nargs="+", default=MASTERS)
    parser.add_argument("--lengths", nargs="+", type=float,
                        default=[float(length) for length in range(100, 1501, 100)])
    parser.add_argument("--stages", type=int, default=8)
    parser.add_argument("--fanout", type=int, default=1,
                        help="loads on each stage, hung at the far end of its wire")
    parser.add_argument("--rc-source", choices=["rcx", "setrc", "lef"], default="rcx")
    parser.add_argument("--rc-scale", type=float, default=1.0,
                        help="factor on R and C of every wire, for a max-RC corner")
    parser.add_argument("--dcalc", default="dmp_ceff_elmore", help="OpenSTA delay calculator")
    parser.add_argument("--slew-target", type=float, default=0.25)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--tag", default="run")
    args = parser.parse_args()
    if args.stages < 6:
        fail("at least six stages are needed to leave the ends out")
    os.makedirs(args.out, exist_ok=True)

    lef_layers = read_lef_layers(TECH_LEF)
    set_rc_layers, via_ohm = read_set_rc(SET_RC)
    extracted = extract_rc(args.out, lef_layers)
    limits = read_liberty_limits(LIBERTY, args.masters)

    print("wire RC per micron (R ohm/um, C fF/um)")
    print(f"{'layer':7} {'rule':8} {'width':>6} {'gap':>6} {'R lef':>7} {'C lef':>7} "
          f"{'R setrc':>8} {'C setrc':>8} {'R rcx':>7} {'C rcx':>7}")
    configs = {}
    for layer_name in LAYERS:
        for rule in RULES:
            width, gap, _ = wire_geometry(lef_layers[layer_name], rule)
            r_lef, c_lef = lef_rc(lef_layers[layer_name], width)
            factor = RULES[rule]["width_factor"]
            r_set = set_rc_layers[layer_name]["r_ohm_um"] / factor
            c_set = set_rc_layers[layer_name]["c_ff_um"] if factor == 1 else None
            r_rcx, c_rcx = extracted[(layer_name, rule)]
            print(f"{layer_name:7} {rule:8} {width:6.2f} {gap:6.2f} {r_lef:7.3f} {c_lef:7.4f} "
                  f"{r_set:8.3f} {(f'{c_set:8.4f}' if c_set else '       -')} {r_rcx:7.3f} {c_rcx:7.4f}")
            source = {"rcx": (r_rcx, c_rcx), "lef": (r_lef, c_lef), "setrc": (r_set, c_set)}[args.rc_source]
            if source[1] is None:
                continue
            configs[f"{layer_name}_{rule}"] = {"layer": layer_name, "rule": rule,
                                               "r_ohm_um": source[0], "c_ff_um": source[1],
                                               "via_ohm": sum(via_ohm[via] for via in VIA_CUTS[layer_name])}
    print()
    print("masters (slow corner): " + ", ".join(
        f"{master} A={limits[master]['input_cap'] * 1e3:.1f}fF maxcap={limits[master]['max_cap']}pF "
        f"maxtran={limits[master]['max_tran']}ns" for master in args.masters))
    print()

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        for master in args.masters:
            for config_name, config in configs.items():
                chains = [dict(config, master=master, length=length, name=chain_name(config_name, length))
                          for length in args.lengths]
                key = (master, config_name)
                jobs[key] = (chains, pool.submit(time_master, args.out, master, chains, args.stages,
                                                 args.fanout, config["via_ohm"], args.rc_scale, args.dcalc,
                                                 f"{args.tag}_{config_name}"))
        rows = []
        for (master, config_name), (chains, future) in jobs.items():
            results = future.result()
            for chain in chains:
                result = results[chain["name"]]
                legal = (result["far_slew"] <= limits[master]["max_tran"]
                         and result["cap"] <= limits[master]["max_cap"])
                rows.append({"master": master, "layer": chain["layer"], "rule": chain["rule"],
                             "length": chain["length"], "ns_mm": result["delay"] / chain["length"] * 1e3,
                             "legal": legal, **result})

    print(f"{'master':14} {'layer':7} {'rule':8} {'L um':>5} {'stage ns':>8} {'ns/mm':>6} "
          f"{'rise':>6} {'fall':>6} {'slew far':>8} {'slew near':>9} {'cap pF':>7} ok")
    for row in rows:
        print(f"{row['master']:14} {row['layer']:7} {row['rule']:8} {row['length']:5.0f} {row['delay']:8.4f} "
              f"{row['ns_mm']:6.4f} {row['delay_rise']:6.4f} {row['delay_fall']:6.4f} {row['far_slew']:8.4f} "
              f"{row['near_slew']:9.4f} {row['cap']:7.4f} {'yes' if row['legal'] else 'NO'}")

    print()
    print(f"best spacing per master and wire, legal, and with far-end slew at most {args.slew_target} ns")
    print(f"{'master':14} {'layer':7} {'rule':8} {'L um':>5} {'ns/mm':>6} {'slew':>6}   "
          f"{'L um':>5} {'ns/mm':>6} {'slew':>6}")
    for master in args.masters:
        for config_name, config in configs.items():
            group = [row for row in rows if row["master"] == master
                     and row["layer"] == config["layer"] and row["rule"] == config["rule"]]
            legal = [row for row in group if row["legal"]]
            slewed = [row for row in legal if row["far_slew"] <= args.slew_target]
            best = min(legal, key=lambda row: row["ns_mm"]) if legal else None
            best_slew = min(slewed, key=lambda row: row["ns_mm"]) if slewed else None
            cells = []
            for pick in (best, best_slew):
                cells.append(f"{pick['length']:5.0f} {pick['ns_mm']:6.4f} {pick['far_slew']:6.3f}" if pick
                             else f"{'-':>5} {'-':>6} {'-':>6}")
            print(f"{master:14} {config['layer']:7} {config['rule']:8} {cells[0]}   {cells[1]}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"repeater_spacing: {error}", file=sys.stderr)
        sys.exit(1)
