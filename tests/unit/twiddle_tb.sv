// ============================================================================
// twiddle_tb.sv  Twiddle generator testbench on model vectors
// ============================================================================

module twiddle_tb;

  logic        clk = 1'b0;
  logic        in_valid = 1'b0;
  logic [63:0] in_phase = '0;
  logic [47:0] out_cos;
  logic [47:0] out_sin;
  logic [3:0]  out_one;

  dfts_twiddle dut (
    .clk      (clk),
    .in_valid (in_valid),
    .in_phase (in_phase),
    .out_cos  (out_cos),
    .out_sin  (out_sin),
    .out_one  (out_one)
  );

  always #5 clk = ~clk;

  initial begin
    string       path;
    int          file;
    int          fields;
    int          cycles;
    int          checked;
    int          errors;
    logic        valid;
    logic [63:0] phase;
    logic        expect_check;
    logic [47:0] expect_cos;
    logic [47:0] expect_sin;
    logic [3:0]  expect_one;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL twiddle: no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL twiddle: cannot open %s", path);
    end

    cycles  = 0;
    checked = 0;
    errors  = 0;
    repeat (2) @(posedge clk);

    // one line a cycle: the inputs of the cycle and the outputs expected in it
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", valid, phase, expect_check, expect_cos,
                       expect_sin, expect_one);
      if (fields != 6) begin
        break;
      end

      @(posedge clk);
      #1;

      if (expect_check) begin
        checked++;
        if (out_cos !== expect_cos || out_sin !== expect_sin || out_one !== expect_one) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: cos %h sin %h one %h, expected %h %h %h", cycles,
                     out_cos, out_sin, out_one, expect_cos, expect_sin, expect_one);
          end
        end
      end

      in_valid = valid;
      in_phase = phase;
      cycles++;
    end
    $fclose(file);

    if (fields != -1) begin
      $fatal(1, "FAIL twiddle: bad vector line after cycle %0d", cycles);
    end
    if (checked == 0) begin
      $fatal(1, "FAIL twiddle: no output was checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL twiddle: %0d errors in %0d cycles", errors, cycles);
    end
    $display("PASS twiddle: %0d cycles, %0d outputs checked", cycles, checked);
    $finish;
  end

endmodule
