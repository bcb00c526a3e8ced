s/  assign gate_enable = head_full | lut_req | read_pending | word_valid | cell_valid | ~rst_n;/  assign gate_enable = head_full | lut_req | read_pending | cell_valid | ~rst_n;/
