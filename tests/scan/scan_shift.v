module scan_shift #(
  parameter CHAINS = 3,
  parameter DEPTH  = 8192,
  parameter EXTRA  = 256
) (
  input  wire              clk,
  output reg  [CHAINS-1:0] scan_in,
  input  wire [CHAINS-1:0] scan_out
);

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  reg [CHAINS-1:0] sent [0:DEPTH-1];
  reg [1023:0] chains_file;
  integer stream;
  integer fields;
  integer index;
  integer row_length;
  integer row_inverted;
  integer longest;
  integer cycles;
  integer t;
  integer k;
  integer failures;
  reg expected;

  initial begin
    scan_in = {CHAINS{1'b0}};
    failures = 0;
    longest = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      length[k] = -1;
      compared[k] = 0;
      mismatches[k] = 0;
    end

    // chain lengths and polarities traced from the netlist
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL no +chains= file");
      $finish;
    end
    stream = $fopen(chains_file, "r");
    if (stream == 0) begin
      $display("SCAN FAIL cannot open %0s", chains_file);
      $finish;
    end
    fields = $fscanf(stream, "%d %d %d\n", index, row_length, row_inverted);
    while (fields == 3) begin
      length[index] = row_length;
      inverted[index] = row_inverted;
      if (row_length > longest) begin
        longest = row_length;
      end
      fields = $fscanf(stream, "%d %d %d\n", index, row_length, row_inverted);
    end
    $fclose(stream);
    for (k = 0; k < CHAINS; k = k + 1) begin
      if (length[k] < 1) begin
        $display("SCAN FAIL chain %0d has no traced length", k);
        failures = failures + 1;
      end
    end
    cycles = longest + EXTRA;
    if (cycles > DEPTH) begin
      $display("SCAN FAIL %0d cycles do not fit the pattern memory of %0d", cycles, DEPTH);
      $finish;
    end

    // a bit driven before edge t leaves the chain after edge t + length - 1
    for (t = 0; t < cycles; t = t + 1) begin
      @(negedge clk);
      for (k = 0; k < CHAINS; k = k + 1) begin
        if (length[k] > 0 && t >= length[k]) begin
          expected = sent[t - length[k]][k] ^ inverted[k][0];
          compared[k] = compared[k] + 1;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 4) begin
              $display("chain %0d cycle %0d: out %b, expected %b", k, t, scan_out[k], expected);
            end
            mismatches[k] = mismatches[k] + 1;
          end
        end
      end
      scan_in = $random;
      sent[t] = scan_in;
    end

    for (k = 0; k < CHAINS; k = k + 1) begin
      $display("chain %2d  length %5d  inverted %0d  compared %4d  mismatches %0d", k, length[k], inverted[k], compared[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] < EXTRA) begin
        failures = failures + 1;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
