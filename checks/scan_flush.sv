// Scan chain flush driver

`timescale 1ns/1ps

module scan_flush #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit invert [CHAINS];
  int stream [CHAINS];
  int prefix [CHAINS];

  // Return bit t of a chain's stream: 0011 repeated past the chain's length, then a lone one
  function automatic bit pattern(int chain, int t);
    if (t < prefix[chain])
      return (t % 4) >= 2;
    return t == prefix[chain] + 1;
  endfunction

  initial begin
    string table_file;
    int    handle;
    int    chain;
    int    flops;
    int    inversion;
    int    total;
    int    errors;
    int    arrived [CHAINS];
    bit    expected;

    scan_in = '0;
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("no +chains= table");
      $display("BENCH FAIL");
      $finish;
    end
    handle = $fopen(table_file, "r");
    if (handle == 0) begin
      $display("cannot open %s", table_file);
      $display("BENCH FAIL");
      $finish;
    end

    // Read the length and inversion of every chain
    for (int c = 0; c < CHAINS; c++)
      length[c] = -1;
    while ($fscanf(handle, "%d %d %d", chain, flops, inversion) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        invert[chain] = inversion != 0;
      end
    end
    $fclose(handle);
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1) begin
        $display("chain %0d has no length in %s", c, table_file);
        $display("BENCH FAIL");
        $finish;
      end
      prefix[c] = 4 * ((length[c] + 4) / 4);
      stream[c] = prefix[c] + 2 + length[c];
      if (length[c] + stream[c] > total)
        total = length[c] + stream[c];
      arrived[c] = 0;
    end
    $display("shifting %0d cycles through %0d chains", total, CHAINS);

    // Sample each output before driving the next input, half a cycle from the capturing edge
    errors = 0;
    for (int t = 0; t < total; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c] && t < length[c] + stream[c]) begin
          expected = pattern(c, t - length[c]) ^ invert[c];
          if (scan_out[c] !== expected) begin
            if (errors < 20)
              $display("chain %0d: bit %0d arrived as %b, expected %b", c, t - length[c], scan_out[c], expected);
            errors++;
          end else begin
            arrived[c]++;
          end
        end
        scan_in[c] = t < stream[c] ? pattern(c, t) : 1'b0;
      end
      if (t % 1000 == 999)
        $display("cycle %0d of %0d, %0d errors", t + 1, total, errors);
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: %0d flops, %0s, %0d of %0d bits arrived", c, length[c],
               invert[c] ? "inverting" : "not inverting", arrived[c], stream[c]);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d bits did not arrive", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50ms;
    $display("watchdog: no end after 50 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
