// Terms of the lost-strip flag

module sra_lost_terms (
  input  logic [9:0] read_word,
  input  logic       rst_n_lite,
  input  logic       rst_n_core,
  input  logic       reset_tail,
  input  logic       clear_toggle,
  input  logic       clear_seen,
  input  logic       strip_done,
  input  logic       left_out_four,
  input  logic       lost,
  output logic       lost_next,
  output logic       status_bit3,
  output logic       id_bit8
);

  logic clear_event;

  // Load LOST at each counted strip, and zero it on a clear without one
  assign clear_event = (clear_toggle ^ clear_seen) & rst_n_lite & ~reset_tail;
  assign lost_next = rst_n_core & (strip_done ? left_out_four : lost & ~clear_event);

  // Add LOST to STATUS[3] and the version's new bit to ID[8], under the read data's own reset
  assign status_bit3 = rst_n_lite & lost & (read_word == 10'h002);
  assign id_bit8 = rst_n_lite & (read_word == 10'h000);

endmodule
