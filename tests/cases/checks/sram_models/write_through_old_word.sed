# Port B of the two-port 512x32 model returns the old word on a write-through
# read, where the kit returns the merged word.
/PORT B ACCESS/,/^  end$/s/b_read_data <= b_merged;/b_read_data <= memory[b_address];/
