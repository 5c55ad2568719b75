// ============================================================================
// butterfly_tb.sv  Butterfly testbench on model vectors
// ============================================================================

module butterfly_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [1:0]   in_radix = '0;
  logic [2:0]   in_cycle = '0;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic [127:0] out_data;

  dfts_butterfly dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_radix  (in_radix),
    .in_cycle  (in_cycle),
    .in_data   (in_data),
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
    logic [1:0]   radix;
    logic [2:0]   group_cycle;
    logic [127:0] data;
    logic         expect_valid;
    logic [127:0] expect_data;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL butterfly: no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL butterfly: cannot open %s", path);
    end

    cycles  = 0;
    checked = 0;
    errors  = 0;

    // reset
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    // one line a cycle: the inputs of the cycle and the outputs expected in it
    forever begin
      fields = $fscanf(file, "%h %h %h %h %h %h\n", valid, radix, group_cycle, data,
                       expect_valid, expect_data);
      if (fields != 6) begin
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
      in_radix = radix;
      in_cycle = group_cycle;
      in_data  = data;
      cycles++;
    end
    $fclose(file);

    if (fields != -1) begin
      $fatal(1, "FAIL butterfly: bad vector line after cycle %0d", cycles);
    end
    if (checked == 0) begin
      $fatal(1, "FAIL butterfly: no output was checked");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL butterfly: %0d errors in %0d cycles", errors, cycles);
    end
    $display("PASS butterfly: %0d cycles, %0d outputs checked", cycles, checked);
    $finish;
  end

endmodule
