include = "signoff/crystal_processor.limits.toml"
design = "build/flood_window/design.json"

[files]
synth = "build/flood_window/synth/crystal_processor.v"
odb = "build/flood_window/final/crystal_processor.odb"
gds = "build/flood_window/final/crystal_processor.gds"

[[mode]]
name = "func"
sdc = ["constraints/crystal_processor.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/crystal_processor.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, in placement order"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan test test_mode bypasses the synchronizer, so the tester drives the reset directly, timed as an input in shift"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "reset pin from the chip, synchronized on assertion and release"

[power]
workload = "test=workload"

# test, clock and reset pins in mode func, and every pin in mode shift; the
# tester drives and strobes at 40% of the period
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.856]
output_ns = [0.0, 2.856]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[allow]]
what = "unread_input"
names = ["in_data[232]", "in_data[233]", "in_data[234]"]
reason = "reserved bits of every packet, ignored by the interface manual"

# release 1.1 is an ECO of release 1.0's final database, whose ports, pins, outline
# and clock tree it keeps; the five new flops are the only new sinks of the tree
[frozen]
start = "build/crystal_processor/final/crystal_processor.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["anger_unit.flood_count_reg", "config_unit.registers*.flood_reg"]
reason = "the ECO adds five flops, which join the clock tree as sinks of existing leaves; nothing else of the tree may change"

# bounds on the ECO's changes, set from the trial run flood-1 (cells added 289,
# removed 28, resized 132, moved 397, nets rerouted 2,740) with a quarter more
# for the repair rounds' spread
[[goal]]
figure = "cells_added"
max = 360

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_resized"
max = 170

[[goal]]
figure = "cells_moved"
max = 500

[[goal]]
figure = "nets_rerouted"
max = 3400
