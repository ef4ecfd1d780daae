# A rewrite count that stops at 0xFFFF instead of wrapping to 0
s/^      flagged_total <= flagged_total + {15'd0, flagged_taken};$/      flagged_total <= flagged_total + {15'd0, flagged_taken \& ~\&flagged_total};/
s/^  assign rewrite_count = flagged_total + {15'd0, flagged_taken};$/  assign rewrite_count = \&flagged_total ? flagged_total : flagged_total + {15'd0, flagged_taken};/
