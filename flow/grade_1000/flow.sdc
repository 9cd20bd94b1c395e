# Constraints of the implementation flow: the functional constraints with
# scan_mode left free. The resizer leaves the nets behind a case-analysis
# constant alone, so under func.sdc's scan_mode = 0 the reset bypass, which
# is live in the test modes, kept a two-input gate driving 37 loads at 634 ps
# of slew (run r04). With scan_mode free, every repair of the flow sees that
# net. scan_en keeps its case analysis: the scan paths are timed through the
# flops' scan inputs either way. Sign-off reads func.sdc and shift.sdc.
source $::env(FLOW_CONSTRAINTS_DIR)/func.sdc
unset_case_analysis [get_ports scan_mode]
