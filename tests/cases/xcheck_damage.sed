# Bad input for scripts/xcheck.sh: the output FIFO's fill level loses its reset, so m_out_tvalid stays unknown
/^      fill <= 5'd0;$/d
