# Mariner-RXFEC sign-off, ECO 2 revision (decoder clock stop), the delivered ECO revision
include = ["signoff/rxfec.limits.toml", "signoff/rxfec_power.toml"]
design = "build/eco2/src/design.json"
# About 100,000 cells and 16 macros: every tool gets four times its usual time
patience = 4

# clk_axi is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_core", "clk_axi"]]

# The revision's build folder and the base's routed database, which the ECO
# script starts from; other folders are judged with -D build=FOLDER -D base=FOLDER
[vars]
build = "build/eco2"
base = "build/rxfec"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Both ECOs are made on the base's routed database, ECO 1 first
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the changes add logic cells and one flip-flop on an existing clock leaf, so the ports, pin shapes and order and the outline stay; the clock tree gains that sink, and cells may move for legalization, which the cells_moved goal bounds"

# At most 150 cells added by both ECOs together, counted from the base, and
# at most 1% of the instances moved: the base has 149,648 instances without
# fillers after the tree and repair (routed database of r24: 149,632 standard
# cells and 16 macros, besides 439,424 fillers), so 1% is 1,496.
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 1496

# The deck's main rules, as a release of this size runs them
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Functional-mode ports that the locked limits leave open: clocks, resets
# and the test inputs have the common driver, and scan_out, which is not
# defined in this mode, gets half the shift budget.
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Register port bits that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]",
  "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]",
  "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]",
  "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "every writable register bit lies in bits 3 to 0, so the upper data bits and byte strobes are never read"

# rx FIFO, clk_rx to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.idle_lost"]
reason = "the write pointer crosses in Gray code; the idle flag is a level that holds for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*stored", "u_fifo.g_entry*stored_valid"]
reason = "a word and its valid flag are read only after the synchronised write pointer shows the entry written"

# In shift the tester drives every reset straight to the flip-flops.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_rx_n", "rst_axi_n"]
reason = "test mode bypasses the reset synchronisers, so the resets are static during the shift"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_rx_n", "rst_axi_n"]
reason = "each reset is asserted asynchronously and released through two-stage synchronisers in every domain that it clears"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones at the floorplan and the chains are stitched after global placement"
