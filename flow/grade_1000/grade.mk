# 1.0 GHz grade: the frozen RTL, synthesized for its own period
SYNTH_DIR := build/synth_1000
SYNTH_PERIOD_PS := 1000
SYNTH_DESIGN := design_1000.json
