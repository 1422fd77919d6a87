# Synthesis: gatesyn with the project's script, eight threads.
SYNTHESIZE = gatesyn tools/synth.tcl

# Cell counts by module, from a synthesis that keeps the hierarchy.
COUNT_UNITS = gatesyn tools/units.tcl

# Layout: laypnr runs the OpenROAD scripts of flow/, eight threads.
LAYOUT = laypnr -threads 8 -no_splash -exit
