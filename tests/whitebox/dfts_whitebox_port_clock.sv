// ============================================================================
// dfts_whitebox_port_clock.sv  Port clock edges at one SRAM macro
// ============================================================================

module dfts_whitebox_port_clock #(
  parameter bit MAP_RAM = 1'b0
) (
  input logic core_clk,
  input logic port0_clk,
  input logic port1_clk,
  input logic port0_select_n,
  input logic port1_select_n
);

  import dfts_tb_pkg::report_error;
  import dfts_whitebox_pkg::*;

  string   name;
  realtime core_rise;
  realtime core_fall;
  realtime port_rise [2];
  bit      selected  [2];
  bit      trailing  [2];
  bit      in_reset  [2];

  initial begin
    name = $sformatf("%m");
    port_clocks++;
    core_rise = 0.0;
    core_fall = 0.0;
    for (int port = 0; port < 2; port++) begin
      port_rise[port] = -1.0;
      selected[port]  = 1'b0;
      trailing[port]  = 1'b0;
      in_reset[port]  = 1'b0;
    end
  end

  // Edge stamps
  // A gated edge comes some delta cycles after the edge of clk in the same
  // time step, so edges are matched by their time stamps, compared at the
  // falling edge when every delta of the rising edge is over. This holds for
  // zero-delay simulation only.
  always @(posedge core_clk)
    core_rise = $realtime;

  always @(posedge port0_clk)
    port_rise[0] = $realtime;

  always @(posedge port1_clk)
    port_rise[1] = $realtime;

  function automatic int port_group(int port);
    return (MAP_RAM ? 2 : 0) + port;
  endfunction

  // The reset of map port 0 is the AXI reset, since its logic is reset with
  // the register file. Every other port follows the core reset.
  function automatic bit port_reset(int port);
    return (MAP_RAM && port == 0) ? axi_reset : core_reset;
  endfunction

  function automatic void check_port(int port);
    int group = port_group(port);
    bit rose  = port_rise[port] == core_rise;

    if (!rose && port_rise[port] > core_fall)
      report_error($sformatf("%s: port %0d clock rose at %0.3f ns, between edges of clk", name, port,
                             port_rise[port]));

    if (selected[port]) begin
      port_edges[group][0]++;
      if (!rose)
        report_error($sformatf("%s: port %0d clock missed the edge that registers a select", name, port));
    end else if (trailing[port]) begin
      port_edges[group][1]++;
      if (!rose)
        report_error($sformatf("%s: port %0d clock missed the trailing edge after a select", name, port));
    end

    if (in_reset[port]) begin
      port_edges[group][2]++;
      if (!rose)
        report_repeated("port clock reset edge",
                        $sformatf("%s: port %0d clock missed an edge in reset", name, port));
    end
  endfunction

  // Each falling edge judges the rising edge just before it, from the select
  // and reset levels of the two cycles before that edge.
  always @(negedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      if (checks_on)
        check_port(port);
      trailing[port] = selected[port];
      selected[port] = (port == 0 ? port0_select_n : port1_select_n) === 1'b0;
      in_reset[port] = port_reset(port);
    end
    core_fall = $realtime;
  end

endmodule
