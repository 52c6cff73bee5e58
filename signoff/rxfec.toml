# Mariner-RXFEC sign-off, base revision
include = ["signoff/rxfec.limits.toml", "signoff/rxfec_power.toml"]
design = "design.json"

# clk_axi is clk_core divided by two outside the block, rising edges aligned
related_clocks = [["clk_core", "clk_axi"]]

# The flow's build folder; a trial build elsewhere is judged with -D build=FOLDER
[vars]
build = "build/rxfec"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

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

# rx FIFO, clk_rx to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.idle_lost"]
reason = "the write pointer crosses in Gray code; the idle flag is a level that holds for many cycles"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_entry*stored"]
reason = "a word is read only after the synchronised write pointer shows it written"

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
