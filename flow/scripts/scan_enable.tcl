# The layout leaves scan_en free, so that the shift paths from each flop to the next one's scan input
# get their hold repair. Both modes of sign-off hold scan_en constant by case analysis (0 in func, 1 in
# shift), so no mode times a path that starts at scan_en itself. Left timed here at the functional
# clock, those paths were the worst of the placed top (-1.51 ns from scan_en to the scan enable of
# u_rd_port.smp_data[253]), and the repairs strung buffer chains on the net to chase them. Their setup
# is therefore left out of the layout's timing; their hold stays in.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
