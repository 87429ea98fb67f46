# ============================================================================
# ivh_hub_deep.toml  Sign-off of the deep-ingress build (release 5.0)
# ============================================================================

include = "signoff/ivh_hub_deep.limits.toml"
design  = "design.json"

# The layout's folder; -D layout=... judges another build of the same RTL
[vars]
layout = "build/ivh_hub"

[files]
synth = "$layout/synth.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ---------------------------------------------------------------- pin order
# Release 3.0's layout, rebuilt from its release commit by
# 'make release30-layout'. The deep-ingress build's outline and pin shapes
# are new; every pin keeps its edge and its place in the order.

[frozen]
start  = "build/release30/layout/ivh_hub/final.def"
keep   = ["pin_order"]
reason = "the die keeps release 3.0's pin order on each edge; the wider outline moves the east edge and the south pins"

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
# Each patch undoes the RTL fix of one serious design review case, or one
# rule of agent port isolation, of the agent port flush, of register file
# clock gating, of the ingress depth or of a register access met by a
# fabric reset

[[fault]]
patch = "tests/faults/retire_ignores_epoch_state.patch"
fails = "bench:run/test=window,seed=7"

[[fault]]
patch = "tests/faults/release_before_sync_read.patch"
fails = "bench:run/test=window,seed=7"

[[fault]]
patch = "tests/faults/epoch_table_before_station.patch"
fails = "bench:run/test=races,seed=8"

[[fault]]
patch = "tests/faults/complete_against_stale_count.patch"
fails = "bench:run/test=races,seed=8"

[[fault]]
patch = "tests/faults/dropped_ack_side_effects.patch"
fails = "bench:run/test=errors,seed=5"

[[fault]]
patch = "tests/faults/config_gate_without_reset.patch"
fails = "bench:run/test=fabric_reset,seed=3"

[[fault]]
patch = "tests/faults/retire_one_epoch_a_cycle.patch"
fails = "bench:run/test=latency"

[[fault]]
patch = "tests/faults/disabled_port_counts_acks.patch"
fails = "bench:run/test=enables,seed=9"

[[fault]]
patch = "tests/faults/enable_ignores_credits.patch"
fails = "bench:run/test=enables,seed=9"

[[fault]]
patch = "tests/faults/clear_needs_idle.patch"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "tests/faults/limit_ignores_busy.patch"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "tests/faults/flush_refusal.patch"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "tests/faults/flush_skid_clear.patch"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "tests/faults/flush_credit_clear.patch"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "tests/faults/flush_free_count.patch"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "tests/faults/flush_send_after.patch"
fails = "bench:run/test=isolation,seed=12"

[[fault]]
patch = "tests/faults/read_gate_misses_access.patch"
fails = "bench:run/test=random,seed=10"

[[fault]]
patch = "tests/faults/write_gate_misses_access.patch"
fails = "bench:run/test=random,seed=11"

[[fault]]
patch = "tests/faults/ingress_ready_at_66.patch"
fails = "bench:run/test=window,seed=7"

[[fault]]
patch = "tests/faults/reset_watch_kept.patch"
fails = "bench:run/test=fabric_reset,seed=3"
