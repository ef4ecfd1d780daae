# A REWRITE_COUNT answer that loses bit 12 of the count
s/^          core_rdata <= rewrite_count;$/          core_rdata <= rewrite_count \& ~16'h1000;/
