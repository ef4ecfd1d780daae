# Surviving mutant of the partition's draw: fetch_stage[2] stuck at 1 as the condition of the
# fetch branch, in the logic of reg_rdata only. The read-back data then follows the log memory
# in every cycle that the two branches before it leave free, while read_pending, reg_ack and
# read_issued keep their own conditions.
/^      end else if (fetch_go) begin$/{
N
/\n        read_issued <= 1'b1;$/{
s/^.*$/      end else begin\
        reg_rdata <= mem_rdata[read_addr[1:0]*16 +: 16];\
        if (fetch_go) begin\
          read_issued <= 1'b1;/
n
s/^      end$/        end\
      end/
}
}
