/^      full_scale_seen <= 1'b0;$/d
/^      full_scale_seen <= full_scale ||/d
/^  assign status_write = /a\
\
  always_ff @(posedge axi_aclk or negedge rst_n)\
    if (!rst_n)\
      full_scale_seen <= 1'b0;\
    else\
      full_scale_seen <= full_scale || (full_scale_seen && !(status_write && written_bits[4]));
