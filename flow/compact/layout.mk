# compact derivative (version 1.4): the netlist of functional ECO 1, the
# patched RTL through the 1.0 synthesis script
SYNTH_DIR := build/synth_eco1
SYNTH_DESIGN := design_eco1.json
