// ============================================================================
// twiddle_mult_tb.sv  Twiddle product testbench on model vectors
// ============================================================================

module twiddle_mult_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic [47:0]  in_cos = '0;
  logic [47:0]  in_sin = '0;
  logic [3:0]   in_one = '0;
  logic         out_valid;
  logic [127:0] out_data;

  dfts_twiddle_mult dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_cos    (in_cos),
    .in_sin    (in_sin),
    .in_one    (in_one),
    .out_valid (out_valid),
    .out_data  (out_data)
  );

  always #5 clk = ~clk;

  initial begin
    string        path;
    int           file;
    int           fields;
    int           cycles;
    int           checked;
    int           errors;
    logic         valid;
    logic [127:0] data;
    logic [47:0]  cos_value;
    logic [47:0]  sin_value;
    logic [3:0]   one;
    logic         expect_valid;
    logic [127:0] expect_data;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL twiddle_mult: no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL twiddle_mult: cannot open %s", path);
    end

    cycles  = 0;
    checked = 0;
    errors  = 0;

    // reset
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    // one line a cycle: the inputs of the cycle and the outputs expected in it
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h\n", valid, data, cos_value, sin_value, one,
                       expect_valid, expect_data);
      if (fields != 7) begin
        break;
      end

      @(posedge clk);
      #1;

      if (out_valid !== expect_valid) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: out_valid %b, expected %b", cycles, out_valid, expect_valid);
        end
      end else if (expect_valid) begin
        checked++;
        if (out_data !== expect_data) begin
          errors++;
          if (errors <= 10) begin
            $display("cycle %0d: out_data %h, expected %h", cycles, out_data, expect_data);
          end
        end
      end

      in_valid = valid;
      in_data  = data;
      in_cos   = cos_value;
      in_sin   = sin_value;
      in_one   = one;
      cycles++;
    end
    $fclose(file);

    if (fields != -1) begin
      $fatal(1, "FAIL twiddle_mult: bad vector line after cycle %0d", cycles);
    end
    if (checked == 0) begin
      $fatal(1, "FAIL twiddle_mult: no output was checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL twiddle_mult: %0d errors in %0d cycles", errors, cycles);
    end
    $display("PASS twiddle_mult: %0d cycles, %0d outputs checked", cycles, checked);
    $finish;
  end

endmodule
