# CLOVERDALE-TMR

CLOVERDALE-TMR is the timer queue of a multi-tenant DPU. It keeps one deadline heap of 127
timers for each tenant, takes arm and cancel commands from the work-queue engine on its west
edge and sends an expiry event with the timer's cookie to the completion engine on its east
edge. Four hardened partitions (`tmr_part`) hold the heaps, six tenants each, in a pipelined
seven-level heap. The top (`tmr_top`) holds the min-tree over the tenant roots, the credit gate,
the grant stage, the SEC-DED cookie table, the expiry FIFO and the AHB-Lite registers. The
target is ASAP7 at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Top level after detailed placement](runs/tmr_top_place.png)

The design is **not signed off**. The RTL, testbench, constraints and both levels through
placement are done. The partition is being taken through routing; see "Status" below and
`signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at SS | 1.176 ns | partition WNS +35.8 ps, top WNS +25.5 ps at detailed placement (ideal clocks) | `runs/tmr_part_pins_m4.rst`, `runs/tmr_top_place.rst` |
| top after global route | | WNS -27.0 ps, no overflow (before the `evt_ready` register) | `runs/tmr_top_place.rst` |
| arm latency | at most 10 cycles | 9 | bench `+test=latency` (sign-off bench item) |
| expiry latency | at most 20 cycles | 13 | bench `+test=latency` |
| command rate | one every 2 cycles | 2.000 cycles a command | bench `+test=workload` |
| event rate | one every 2 cycles | 2.000 cycles an event | bench `+test=workload` |
| SLVT share | at most 28% of cells | 19.7% of the whole block (partition 19.3%, top 20.7%) | `runs/checks.rst` |
| partition utilization | 52% | 48.6%, a miss | `runs/checks.rst` |
| plain channels | at most 10 um | spine 9.96 um | `runs/tmr_top_place.rst` |
| die aspect | about 1.6:1 | 379.73 x 230.58 um, 1.65:1 | `runs/tmr_top_place.rst` |
| cells | about 113,000 | 157,946 at placement (4 x 28,400 and 44,428) | `runs/checks.rst` |
| macros | 47 | 47 (11 a partition, 3 at the top) | |
| static IR drop | 1.5% top, 0.5% partition | not yet measured | |
| hold at FF | no violation | not yet measured after the clock tree | |

Figures that rest on the typical-only SRAM Liberty or on the partition's placed timing model
are estimates.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/models/` holds own models of the kit SRAMs |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/unit/` | the partition's own unit testbench |
| `formal/` | proof of the saturating due key |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | synthesis (ORFS) and own Tcl stages per level, project checks |
| `scripts/` | floorplan check, four-state reset check, scan shift, SLVT and utilization |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `designs/` | design descriptions for sign-off |
| `doc/` | specification, interface, design review, integration notes, bus plan |
| `runs/` | run table and records |

## Tools

The flow needs the machine's EDA tools on the PATH: OpenROAD-flow-scripts (in `$FLOW_HOME`,
default `/opt/orfs/flow`, with its ASAP7 platform), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, SymbiYosys with Z3, KLayout, and the sign-off command `signoff`.
`build/` is created by the first make run; a working checkout may make it a link to a cache
folder.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off bench on both
levels and the top's mutants, the partition through global placement (failing on an
unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected supply),
detailed placement of both levels, `signoff run --early` on both placed levels, and the
floorplan check with its damaged case.

Other targets: `make synth`, `make place`, `make tmr_part-route`, `make tmr_part-final`,
`make tmr_part-handoff`, `make views`, `make checks` and `make checks-negative` (the project's
own checks and their failing cases).

## Status

See the closing sections of `runs/` and `signoff/pending` for what is open.
