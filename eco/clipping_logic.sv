// STATUS.clipping, release 1.3 patch

module dpd_clipping_logic (
  // Taps of the CLIPPED count in the released layout
  // Its registers drive only QN. Bits 2, 5 and 6 are taken after the 1.1
  // inverter on QN instead, since their QN nets reach M5 and a tap reroutes
  // them, and so are bits 0 and 1, whose QN nets carry the count's own carry
  // path with under 100 ps of slack.
  input  logic [15:0] clipped_count_tap,

  // Inputs of the released STATUS read decode, an OR4 that is low on a
  // performed read of address 0x02
  input  logic [3:0]  status_decode_terms,

  input  logic        read_data_next,
  output logic        read_data_status
);

  localparam logic [15:0] TAP_AFTER_INVERTER = 16'b0000_0000_0110_0111;

  logic [15:0] clipped_count;
  logic        status_read;
  logic        clipping;

  assign clipped_count = clipped_count_tap ^ ~TAP_AFTER_INVERTER;
  assign status_read = !(|status_decode_terms);
  assign clipping = clipped_count != 16'd0;
  assign read_data_status = read_data_next | (status_read && clipping);

endmodule
