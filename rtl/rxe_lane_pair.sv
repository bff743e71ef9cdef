// Lane pair bus

module rxe_lane_pair (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         load,
  input  logic [1:0]   select,
  input  logic         row_next,
  input  logic [287:0] even_tags,
  input  logic [17:0]  even_length,
  input  logic [1:0]   even_error,
  input  logic [11:0]  even_buf,
  input  logic [127:0] even_row,
  input  logic [287:0] odd_tags,
  input  logic [17:0]  odd_length,
  input  logic [1:0]   odd_error,
  input  logic [11:0]  odd_buf,
  input  logic [127:0] odd_row,
  output logic [143:0] bus_tags,
  output logic [8:0]   bus_length,
  output logic         bus_error,
  output logic [5:0]   bus_buf
);

  logic [143:0] tags_q;
  logic [8:0]   length_q;
  logic         error_q;
  logic [5:0]   buf_q;
  logic         row_out;
  logic         bus_clk;

  // Take the selected done copy as its record enters the fixup's apply stage
  rxe_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    if (select[1]) begin
      tags_q   <= select[0] ? odd_tags[287:144] : odd_tags[143:0];
      length_q <= select[0] ? odd_length[17:9] : odd_length[8:0];
      error_q  <= odd_error[select[0]];
      buf_q    <= select[0] ? odd_buf[11:6] : odd_buf[5:0];
    end else begin
      tags_q   <= select[0] ? even_tags[287:144] : even_tags[143:0];
      length_q <= select[0] ? even_length[17:9] : even_length[8:0];
      error_q  <= even_error[select[0]];
      buf_q    <= select[0] ? even_buf[11:6] : even_buf[5:0];
    end
  end

  // Register the row select beside this pair's bus, since it fans out to every bus bit
  always_ff @(posedge clk) begin
    row_out <= row_next;
  end

  // Lend the bus to a returning table row, which only the read lane drives
  assign bus_tags   = row_out ? {16'd0, even_row | odd_row} : tags_q;
  assign bus_length = length_q;
  assign bus_error  = error_q;
  assign bus_buf    = buf_q;

endmodule
