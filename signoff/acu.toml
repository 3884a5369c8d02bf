include = "signoff/acu.limits.toml"
design = "design.json"

[vars]
layout = "build/layout"

[files]
synth = "build/synth/acu.v"
def = "$layout/11_eco.def"
gds = "$layout/acu.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/acu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acu_shift.sdc"]

# MACROS
# The layout's copies of the SRAM LEFs carry a gate area on every input,
# which the kit's lack, so that antenna repair and its check see those pins.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$layout/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$layout/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# SRAM PINS
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the macro view limits these pins to 0.04 ns, measured from 10 to 90%, and the sharpest kit cell, an inv_16 at the pin with a sharp input, reads about 0.043 ns there at the slow corner; each pin is driven by an inv_16 fixed within 30 um and fed by a fixed buf_16, and the release 1.4 layout reads at most 0.048 ns at ss and 0.026 ns at ff on these pins, against the specification's 0.055 ns that make sram_pin_slew holds (release 1.0: 0.249 ns at ss)"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite tells NONSEQ and SEQ from IDLE and BUSY by htrans[1] alone; the slave answers both of each pair alike"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout, and the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through acu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle"]
reason = "the bridge request toggle enters the clk domain through u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_toggle"]
reason = "the bridge acknowledge toggle returns to the hclk domain through u_ahb.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.held_address", "u_ahb.held_write", "u_ahb.held_write_data"]
reason = "held in hclk until the acknowledge returns, and captured in clk only on a new synchronized request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "held in clk until the next request, and read in hclk only on a new synchronized acknowledge toggle"

# GOALS
[[goal]]
figure = "bench_xtrig_min_pulse_cycles"
min = 4

# The release aim for the workload's power, in mW.
[[goal]]
figure = "power_mw"
max = 85

# FAULTS
# A hold count without its reset runs down to zero within the shortest
# legal reset, so no bench run can see it. The four-state reset run starts
# it unknown, and xtrig_out then stays unknown.
[[fault]]
name = "xtrig_hold_no_reset"
patch = "tests/cases/xtrig_hold_no_reset.patch"
command = "make xprop_rtl"
says = "unknown samples"

# The group's fetch check stops the run where a slot steps on a word that
# was not fetched for it, in eight of the twelve runs on this copy, so the
# bench as a whole must turn from pass to fail.
[[fault]]
name = "odd_port_live_fetch"
patch = "tests/cases/odd_port_placement_fetch.patch"
fails = "bench"
