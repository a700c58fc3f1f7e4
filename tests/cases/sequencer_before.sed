# The sequencer as it was before the mends of the stamp, the result gate, the event stages and the peak parts
s/^    res_timestamp <= job_timestamp;$/    res_timestamp <= pair_timestamp[job_pair];/
s/^    res_frame <= job_frame;$/    res_frame <= pair_frame[job_pair];/
s/^  assign results_open = results_load & rst_n;$/  assign results_open = results_load;/
s/^    event_second <= event_first;$/    event_second <= rst_n ? event_first : 5'd0;/
s/^    top_re <= round_part(corr_read_data\[31:0\]);$/    top_re <= corr_read_data[31:16];/
s/^    top_im <= round_part(corr_read_data\[63:32\]);$/    top_im <= corr_read_data[63:48];/
