# ============================================================================
# ivh_hub_flush.toml  Sign-off of release 2.1, the agent port flush ECO
# ============================================================================

include = "signoff/ivh_hub_1100.limits.toml"
design  = "eco/flush/design.json"

# The ECO's layout comes from release 2.0.1's routed database; synth is the
# patched RTL synthesized afresh, which the ECO netlist is proved against.
[files]
synth = "build/flush/ivh_hub/synth.v"
def   = "build/flush/eco/final.def"
gds   = "build/flush/eco/final.gds"

# ---------------------------------------------------------------- frozen
# Release 2.0.1's routed layout: no cell of it moves or goes, and the
# outline and every pin stay. The eight spare flops taken into use stay in
# place under the names of the flush registers that they now are.

[frozen]
start  = "build/ivh_hub/final.def"
keep   = ["placement", "pins", "pin_order", "outline"]
except = ["spare_tile_*_flop_*"]
reason = "an ECO on the released block: the spare flops that become the flush registers take those registers' names"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/ivh_hub_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ivh_hub_shift.sdc"]

# ---------------------------------------------------------------- macros
# Own behavioural models, because the kit's have the wrong ports

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ---------------------------------------------------------------- scan ports, functional mode
# Scan data pins keep the shift budget's share of the fabric period, since
# the specification gives them no functional budget

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# ---------------------------------------------------------------- structure

[[allow]]
what   = "latch"
names  = ["scan_chain_*_lockup"]
reason = "lockup latch where the chain of management flops enters the fabric domain"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
          "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
          "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
          "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has bits above 15"

# ---------------------------------------------------------------- crossings, functional mode

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n"]
reason = "fabric reset pin, asserted asynchronously and released through ivh_reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["mgmt_rst_n"]
reason = "management reset pin, asserted asynchronously and released through ivh_reset_sync"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["u_reset_sync.stage_second"]
reason = "the synchronized fabric reset, watched by the management side through ivh_sync"

[[crossing]]
scheme = "synchroniser"
modes  = ["func"]
from   = ["u_mgmt_bridge.request_q", "u_mgmt_bridge.acknowledge_q"]
reason = "four-phase request and acknowledge of the register port"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_mgmt_bridge.held_write", "u_mgmt_bridge.held_address", "u_mgmt_bridge.held_data"]
reason = "held while the request is high; captured once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
modes  = ["func"]
from   = ["u_mgmt_bridge.read_hold"]
reason = "held while the acknowledge is high; taken once the synchronized acknowledge arrives"

# ---------------------------------------------------------------- crossings, scan shift
# Both clocks come from one tester source in shift mode and the resets
# bypass their synchronizers, so these paths are timed as synchronous

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "mgmt_rst_n",
          "u_mgmt_bridge.request_q", "u_mgmt_bridge.acknowledge_q",
          "u_mgmt_bridge.held_write", "u_mgmt_bridge.held_address", "u_mgmt_bridge.held_data",
          "u_mgmt_bridge.read_hold"]
reason = "one tester clock source for both clocks and reset bypass in test mode; timed by the shift constraints"

# ---------------------------------------------------------------- faults
# The faults of release 2.0.1, planted in the locked RTL and carried into
# the patched copy by make, and one for each rule of the flush

[[fault]]
patch = "tests/faults/retire_ignores_epoch_state.patch"
build = "make flush-sources"
fails = "bench:run/test=window,seed=7"

[[fault]]
patch = "tests/faults/release_before_sync_read.patch"
build = "make flush-sources"
fails = "bench:run/test=window,seed=7"

[[fault]]
patch = "tests/faults/epoch_table_before_station.patch"
build = "make flush-sources"
fails = "bench:run/test=races,seed=8"

[[fault]]
patch = "tests/faults/complete_against_stale_count.patch"
build = "make flush-sources"
fails = "bench:run/test=races,seed=8"

[[fault]]
patch = "tests/faults/dropped_ack_side_effects.patch"
build = "make flush-sources"
fails = "bench:run/test=errors,seed=5"

[[fault]]
patch = "tests/faults/config_gate_without_reset.patch"
build = "make flush-sources"
fails = "bench:run/test=fabric_reset,seed=3"

[[fault]]
patch = "tests/faults/retire_one_epoch_a_cycle.patch"
build = "make flush-sources"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/disabled_port_counts_acks.patch"
build = "make flush-sources"
fails = "bench:run/test=enables,seed=9"

[[fault]]
patch = "tests/faults/enable_ignores_credits.patch"
build = "make flush-sources"
fails = "bench:run/test=enables,seed=9"

[[fault]]
patch = "tests/faults/clear_needs_idle.patch"
build = "make flush-sources"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "tests/faults/limit_ignores_busy.patch"
build = "make flush-sources"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "eco/flush/faults/flush_refusal.patch"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "eco/flush/faults/flush_skid_clear.patch"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "eco/flush/faults/flush_credit_clear.patch"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "eco/flush/faults/flush_free_count.patch"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "eco/flush/faults/flush_send_after.patch"
fails = "bench:run/test=isolation,seed=12"
