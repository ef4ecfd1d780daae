# Module names of a mutated copy of the partition, so that it can sit beside the original
s/\<rwv_part\>/rwv_part_mutant/g
s/\<rec_log\>/rec_log_mutant/g
s/\<lms_chan\>/lms_chan_mutant/g
