# CLOVERDALE-TMR

CLOVERDALE-TMR is the timer queue of a multi-tenant DPU. It keeps one deadline heap of 127
timers for each tenant, takes arm and cancel commands from the work-queue engine on its west
edge and sends an expiry event with the timer's cookie to the completion engine on its east
edge. Four hardened partitions (`tmr_part`) hold the heaps, six tenants each, in a pipelined
seven-level heap. The top (`tmr_top`) holds the min-tree over the tenant roots, the credit gate,
the grant stage, the SEC-DED cookie table, the expiry FIFO and the AHB-Lite registers. The
target is ASAP7 at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C.

![Routed top level](runs/tmr_top_route.png)

The design is **not signed off**. Both levels are routed to GDS and have had a whole sign-off
run. The partition's run ends `SIGNOFF OPEN` on its static IR drop, and every failure of the
top's run is listed in `signoff/pending`. See "Status" below.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 1.176 ns at SS, hold at FF | setup +3.0 ps at SS, hold +7.4 ps at FF, TNS 0, both modes | `runs/tmr_part_signoff.rst` |
| core clock, top | 1.176 ns at SS, hold at FF | setup +9.0 ps at SS, hold -19.0 ps at FF (141 endpoints), a miss | `runs/tmr_top_signoff.rst` |
| flat timing, both levels | no violation at SS and FF | setup +6.1 ps at SS, hold -19.0 ps at FF in the top and -3.0 ps inside the partitions, a miss | `runs/flat_timing.rst` |
| arm latency | at most 10 cycles | 9, on RTL and on the partition and top netlists | bench `+test=latency`, `runs/gatesim.rst` |
| expiry latency | at most 20 cycles | 13, on RTL and on the netlists | bench `+test=latency`, `runs/gatesim.rst` |
| command rate | one every 2 cycles | 2.000 cycles a command | bench `+test=workload` |
| event rate | one every 2 cycles | 2.000 cycles an event | bench `+test=workload` |
| SLVT share | at most 28% of cells | 17.7% of the whole block (partition 17.1%, top 19.5%) | `runs/flat_timing.rst`, checks on the final databases |
| partition utilization | 52% | 51.4% routed | `runs/tmr_part_signoff.rst` |
| plain channels | at most 10 um | spine 9.96 um | `runs/flat_timing.rst` (`make checks-channels`) |
| die aspect | about 1.6:1 | 379.73 x 230.58 um, 1.65:1 | `runs/tmr_top_place.rst` |
| cells | about 113,000 | 179,002 placed (4 x 33,206 and 46,178) as the top was built, over the estimate | checks on the final databases |
| macros | 47 | 47 (11 a partition, 3 at the top) | |
| static IR drop | 0.5% a partition, 1.5% the top | partition 0.88% (VDD), 0.96% (VSS); top 4.05% and 3.17%, peaking inside a partition, a miss | both sign-off runs |
| DRC, LVS | no error beyond a stock block's | 0 markers beyond stock, 0 router markers and LVS clean at both levels | both sign-off runs |
| coverage | 90% of lines and branches | 100% and 100% at both levels, six points of the top excluded | `runs/coverage.rst` |
| mutants | 26 of 30, 14 of 20 | top 27 and 15; partition 29 and 19 with its unit bench | `runs/mutants.rst` |

Figures that rest on the typical-only SRAM Liberty or on the partition's timing models are
estimates, and so are the IR figures, whose SRAM currents come from the specification's
estimates.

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

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off bench, coverage and
mutants on both levels, the key unit proof and the four-state reset check, the partition
through global placement (failing on an unconstrained endpoint, an unmatched constraint, an
illegal macro or an unconnected supply), detailed placement of both levels, `signoff run
--early` on both placed levels, and the floorplan check with its damaged case.

`make signoff` rebuilds both levels to GDS (`make tmr_part-handoff tmr_top-final`), runs the
whole `signoff run` of each level, and then the project's own checks on the final databases:
flat timing across both levels (`make checks-flat-timing`), scan shift through every chain of
both levels, the four-state reset check, the SLVT share, the partition utilization, the
channel widths and the key unit proof. It takes several hours and fails unless every step
passes. `make checks-negative` runs each own check on its damaged case in `tests/cases/`,
where it must fail.

The sign-off command `signoff` judges every check that it names, and only its `SIGNOFF PASS`
counts as signed off. The project's scripts cover what it does not measure. Nothing in the
repository wraps or repeats its checks.

## RTL freeze

The RTL is frozen at commit `048f718`, the last change to `rtl/`. Later RTL changes need a
reason from a report, a review finding or a failing test, given in the commit message.

| item | value |
|---|---|
| tenants | 6 a partition (`TENANTS_PER_PART`), 24 in all |
| partition outline | 132.192 x 109.104 um (core 131.328 x 108.000 um at 51.6% utilization) |
| top outline (die) | 379.728 x 230.580 um, 87,558 um2 |
| centre column, spine | 45.36 um, 9.96 um |

The partition core is sized for 52% utilization from its synthesized area, and the die
follows from four partitions, the strips that the top's units need and the two cookie macros
(*CLOVERDALE-TMR specification*, section Floorplan).

## Status

Open items, each with its figure and cause, are in `signoff/pending`.

- `tmr_part`: whole sign-off run `SIGNOFF OPEN` (`runs/tmr_part_signoff.rst`) with 26 checks
  passed. Open: static IR drop of 0.88% and 0.96% against the partition's 0.5% share, after
  three grid attempts. The rest of the drop sits between the top's M7 straps, 21.6 um apart.
- The top was built and signed off on the views of the partition's previous build (3 router
  markers, drop 1.84%). The views of the current partition are not yet written
  (`make tmr_part-handoff`), and the top must then be built again from its floorplan.
- `tmr_top`: whole sign-off run `SIGNOFF FAIL` on a pending row that no longer applied, which
  is removed, and open on the rest (`runs/tmr_top_signoff.rst`). Open: hold at FF
  (-19.0 ps), slew on the unbuffered spine legs (431 pins over 320 ps at SS), port register
  skew (69.5 ps against 58.8 ps), static IR drop (4.05% against 1.5%), and the gate
  simulations from the all-ones start, in which a partition assertion fires in the first cycle
  before the core reset reaches the partitions.
- Flat timing (`runs/flat_timing.rst`) misses hold at FF: the top's misses above, and -3.0 ps
  inside each partition, where the partition alone has +0.6 ps. The partition needs about
  5 ps more hold margin in its own flow.
- The cell count is well over the plan's estimate of about 113,000.
- Bench weaknesses: the root-window refusal and the key's 2^27-tick wrap are covered by the key
  unit proof only, and the partition's mutants meet the bar only with its unit bench
  (`runs/mutants.rst`).
