# A mutant that shows at the ports: fetch_stage[2] stuck at 1 as the condition of the whole fetch
# branch, so the acknowledge rises without a read
s/^      end else if (fetch_stage\[2\]) begin$/      end else if (1'b1) begin/
