include = "signoff/lsu.limits.toml"
design = "design.json"

# The block is flat, with about 54,000 placed cells and 23 macros, so equivalence and gate simulation get twice the
# usual time-outs.
patience = 2

# The layout checks read the final database. While the flow grows, -D stage=3_place points them at the placed one,
# -D results=DIR at another build of the flow, and -D views=DIR at other sensor views.
[vars]
results = "build/flow/results/asap7/lsu/base"
stage = "6_final"
views = "views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/lsu.sdc"]
vars = { LSU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/lsu.sdc"]
vars = { LSU_MODE = "shift" }

# The limits give scan ports no budget in func, yet the first flop of each chain times its SI input there too.
# They get 40% of their clock's period, as in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Macros
[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "droop_temp_sensor"
lef = "$views/droop_temp_sensor.lef"
lib = { slow = "$views/droop_temp_sensor_ss.lib", typical = "$views/droop_temp_sensor_tt.lib", fast = "$views/droop_temp_sensor_ff.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "models/droop_temp_sensor.sv"]

# Logic structure
[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register keeps these bits of a write: SENSOR_CTRL keeps 0 and 15:8, TAG_INJECT 1:0, ALARM_CLEAR 0, and any write clears ERROR_COUNT"

[[allow]]
what = "constant_output"
names = ["apb_prdata[28]", "apb_prdata[29]"]
reason = "no register defines bits 29:28 and the ID value 0x4C53_5501 has them at 0, so every read returns 0 there"

# Merged array words
# Synthesis keeps each of these small arrays as one wide register named after its first word (allocate_index[0][7:0]
# holds both entries, merge_valid[0][3:0] all four), so the RTL comparison cannot pair the other words by name.
[[retimed]]
registers = ["u_core.u_queue.allocate_index*", "u_core.u_drain.merge_valid*"]
reason = "synthesis merges the words of these small arrays into one register named after the first word; paired by behaviour instead"

# Clock crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "both resets are asynchronous at the ports and each has a reset synchronizer in clk and in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_config_channel.request", "u_apb.u_config_channel.acknowledge", "u_apb.u_status_channel.request", "u_apb.u_status_channel.acknowledge"]
reason = "request and acknowledge of the two handshakes between pclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_config_channel.held_data", "u_apb.u_status_channel.held_data"]
reason = "held from launch until the acknowledge falls, loaded by no edge while the source half is in reset, and captured through a clock gate enabled by the synchronized request"

# Power and IR drop
# Activity comes from the sustained workload in func. The supplies are fed over the block's M9 pins, as the cluster
# feeds them, so no sources are given. The macro powers are the specification's.
[power]
mode = "func"
workload = "test=workload"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the nine chains after placement"
