# layout sessions of the hand-off views and their checks
VIEWS_PNR := timeout 1800 laypnr -threads 4 -no_splash -exit
