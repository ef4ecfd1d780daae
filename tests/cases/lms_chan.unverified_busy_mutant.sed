# A mutant whose idle difference is not framed by busy cycles: unverified_1 stuck at 0 in the busy
# term of channel 5, so a lone unverified sample is missed for a cycle after a quiet one
s/^  assign busy = qualified_1 | unverified_1 | qualified_2 | unverified_2$/  assign busy = qualified_1 | (unverified_1 \& (CHANNEL != 5)) | qualified_2 | unverified_2/
