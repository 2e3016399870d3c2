# Scan enable as a real net
# The resizer leaves a net under case analysis alone, so with the functional constraints scan_en,
# which reaches every scan flop, would get no buffer tree. The case analysis is lifted while the
# stock step repairs slew and capacitance, and set again by place_repair.tcl.
unset_case_analysis [get_ports scan_en]
