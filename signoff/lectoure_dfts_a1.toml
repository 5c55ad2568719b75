# ==============================================================================
# lectoure_dfts_a1.toml  Sign-off configuration of revision A1
# ==============================================================================

include        = "signoff/lectoure_dfts.limits.toml"
name           = "lectoure_dfts_a1"
design         = "build/flat_single/design.json"
related_clocks = [["clk", "axi_clk"]]   # axi_clk is clk divided by two, edge-aligned

# A1 is the base with CTRL.FLAT_SINGLE made by the metal-only change. The design
# file is the patched copy, whose RTL and bench the patches of
# eco/flat_single give, and the netlist is that RTL resynthesized.
[files]
synth = "build/flat_single/synth/lectoure_dfts.v"
def   = "build/lectoure_dfts/results/sky130hd/lectoure_dfts/a1/6_final.def"
gds   = "build/lectoure_dfts/results/sky130hd/lectoure_dfts/a1/6_final.gds"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# Only wires and vias change: the same cells in the same places, fill
# included, and the same ports, pins and outline as the start.
[frozen]
start  = "build/lectoure_dfts/results/sky130hd/lectoure_dfts/base/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Targets of A1
# ------------------------------------------------------------------------------

[[goal]]
figure = "period_ns"
max    = 12.5

# A metal-only change adds, removes, resizes and moves no cell.
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# run-time LEF copies that add the input pins' antenna gate area, which the
# kit's LEFs lack; the layout is made with them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/lectoure_dfts/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/lectoure_dfts/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# ------------------------------------------------------------------------------
# Internal-state bench
# ------------------------------------------------------------------------------

# checks reset values, idle state and enable discipline inside the design,
# attached by module type, for the mutant and coverage checks
[[extra_bench]]
top       = "lectoure_dfts_whitebox_tb"
files     = ["build/flat_single/tb/dfts_tb_pkg.sv", "build/flat_single/tb/dfts_tb_source.sv",
             "build/flat_single/tb/dfts_tb_axi.sv",
             "tests/whitebox/dfts_whitebox_pkg.sv", "tests/whitebox/dfts_whitebox_sram.sv",
             "tests/whitebox/dfts_whitebox_gate.sv", "tests/whitebox/dfts_whitebox_port_clock.sv",
             "tests/whitebox/dfts_whitebox_xbar.sv",
             "tests/whitebox/dfts_whitebox_agu.sv", "tests/whitebox/dfts_whitebox_twiddle.sv",
             "tests/whitebox/dfts_whitebox_product.sv", "tests/whitebox/dfts_whitebox_shadow.sv",
             "tests/whitebox/dfts_whitebox_bank_port.sv", "tests/whitebox/dfts_whitebox_xbar_registers.sv",
             "tests/whitebox/dfts_whitebox_ctrl.sv", "tests/whitebox/dfts_whitebox_map_port.sv",
             "tests/whitebox/dfts_whitebox_regs.sv", "tests/whitebox/lectoure_dfts_whitebox_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=stream", "+test=reset_core", "+test=sizes", "+test=reset_cut", "+test=flip_reset"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

# func.sdc takes the core period from CORE_PERIOD, 12.5 ns unless a mode sets it.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["in_*", "out_*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = ["s_axi_*", "irq"]
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# ------------------------------------------------------------------------------
# Macro pins
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*u_sram/addr0", "*u_sram/addr1", "*u_sram/wmask0"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, the last slew of its own tables, and no cell meets that at the slow corner, so they are held to the design limit of 0.5 ns in the SDC"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin into the two-flop synchronizer of clk"

[[crossing]]
scheme = "reset"
from   = ["axi_rst_n"]
modes  = ["func"]
reason = "AXI reset pin into the two-flop synchronizer of axi_clk"

[[crossing]]
scheme = "static"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "held high by case analysis in shift mode, where test_mode bypasses both synchronizers"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and axi_clk"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2) only, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "accesses are word aligned and the two low address bits are ignored, as the interface specification states"
