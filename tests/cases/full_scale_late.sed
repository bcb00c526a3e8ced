s/^  logic        full_scale;$/  logic        full_scale;\n  logic        full_scale_late;/
s/full_scale_seen <= full_scale ||/full_scale_seen <= full_scale_late ||/
/^      full_scale_seen <= 1'b0;$/a\
      full_scale_late <= 1'b0;
/^      full_scale_seen <= full_scale_late ||/i\
      full_scale_late <= full_scale;
