# The merger's output valid without its reset value: it holds a record across a core reset
/^      grade_valid <= 1'b0;$/d
