# Gates that close after a single quiet edge
s/^      end else if (hold & quiet) begin$/      end else if (hold) begin/
