# kaslo-sqe: NVMe CMB submission-queue engine

The engine takes NVMe submission-queue entries and PRP lists that the host
writes into the controller memory buffer, walks the lists, cuts every
transfer into 4 KB segments and dispatches segment descriptors, out of order
across commands, to the back-end command queues of an automotive SSD
controller. It is `sqe_top` with eight hardened `sqe_slice` partitions
(`u_slice0` to `u_slice7`), each with eight `fakeram_256x64` CMB macros, on
ASAP7 at 900 MHz at SS with a 5% aging derate on top of 5% OCV.

![routed top](runs/sqe_top-routed.png)

The routed top (top-route-4) from its GDS: eight slices in two rows, the spine between them. The routed slice (slice-route-3) is in `runs/sqe_slice-routed.png`.

**Status: not signed off.** Both levels are placed, clock-tree built,
routed with no router violation and streamed to GDS. The slice has had a
whole run of the sign-off command, the top a run of every check but DRC
and mutants. The figures below come from the RTL of
commit cebfc31 (RTL freeze) and the flow of commit 07cdaf0, built on
2026-12-22 from the placement stages on (slice-place-5 to slice-eco-5,
top-place-6 to top-eco-3); the records are in `runs/`, this rebuild in
`runs/closure.rst`. Later commits change records and the floorplan
check's broken-chain case, and remove an unused sizing procedure from the
back-end settings, which makes `make` run the back-end stages again.

- Slice (`signoff run signoff/sqe_slice.toml`, whole run, SIGNOFF FAIL):
  setup +9.4 ps and hold +9.4 ps at sign-off; 26 checks pass, among them
  routing, DRC, LVS, equivalence, slack, port buffers, crossings, power,
  gatesim, coverage and mutants. Open: one clock leaf of the tracker
  whose 182 um of M2 to M4 wire gives its 6 register clock pins 256 ps
  (electrical and clocks), one data pin at 102.5 ps, and the static drop
  on VSS (0.83% against 0.5%).
- Top (`signoff run signoff/sqe_top.toml --only` every check but drc and mutants, SIGNOFF FAIL): setup +51.7 ps at SS; 23 checks pass, among them routing, LVS, equivalence, clocks, port buffers, crossings, power, gatesim, coverage and the outline goal. Open: hold at FF in shift mode from `ring_rst_n` into its synchronizer (-24.2 ps) and at SS and FF in func mode on the host-write inputs (-10.3 and -11.0 ps), 61 pins over the data transition limit at SS (worst 119.8 ps), the static drop (1.71% VDD, 2.33% VSS against 1.5%, now that the top's power counts the slices' 288 mW), and the levels check. The record check fails because `runs/signoff.csv` still holds the previous pass's figures (this run was not made with `--record`). This run left out DRC, for time after a first whole run was ended by the machine running out of memory, and mutants, which CI passed on the same RTL, so DRC has not judged this layout.
- The ECO stage would split the slice's slow leaf and repair the top's
  hold, but its incremental detailed route stops at both levels on a
  pin without an access point (DRT-1231, each time at a scan-enable
  pin of an untouched flop), so each level's routed database is its
  final one.

Every failing item is listed in `signoff/pending` with its figure.

## Targets

| target | bound | measured | run |
|---|---|---|---|
| core clock, setup at SS with aging and OCV | 1.111 ns, WNS >= 0 | slice +9.4 ps, top +51.7 ps, routed and extracted | sign-off runs of 2026-12-22/23, `runs/closure.rst` |
| hold at SS and FF, both modes | >= 0 | slice +9.4 ps; top -24.2 ps at FF in shift mode (`ring_rst_n`), -10.3 ps at SS and -11.0 ps at FF in func mode (`hw_data` into the ingress capture registers) | same runs |
| clock uncertainty | 33 ps setup, 8 ps hold | in every SDC, `sdc` check passes at both levels | same runs |
| data transition | 100 ps | slice: 1 data pin over at SS (102.5 ps) beside the 6 clock pins of the slow leaf; top: 61 pins over at SS (worst 119.8 ps), 11 at TT and FF (183 and 134.6 ps before) | same runs |
| clock transition at SS | 60 ps | slice: 1 net over (256.0 ps, the tracker leaf); top: 3 nets over (87.8 ps, spine trunks of about 156 um) | `make clock-report-slice`, `make clock-report-top` |
| clock skew at ports, insertion | ports near the mean arrival | `clocks` check: port skew passes at both levels | same runs |
| port buffers | every port buffered | pass at both levels | same runs |
| static IR drop | 0.5% slice, 1.5% top, fed at the via stacks and the bump array | slice: VSS 0.83% at `clkload34`, VDD within; top: 1.71% on VDD and 2.33% on VSS with the slices' current counted for the first time | same runs |
| outline | slice at most 20,944 um2, top at most 217,100 um2 | slice 20,943.9 um2 (144.72 um square), top 217,035 um2 | same runs (`goals`) |
| SLVT share | at most 35% of cells | slice 8.1% (55,042 cells), top 5.8% | own script `slvt_share` on the final netlists |
| scan chains | every flop in a chain, chains shift intact | slice: 2 chains, 6,884 flops; top: 8 chains through the slices, 62,665 flops, all shift intact | own script `scan_shift_sim` |
| four-state reset | no unknown control output after reset | 0 unknown samples | own script `four_state_reset` |
| flat timing across the hierarchy | WNS >= 0, both modes, SS and FF; every loaded net annotated | every loaded net annotated (0 without parasitics); setup +11.7 ps (func, SS); hold -14.8 ps (shift, FF, `ring_rst_n`), -7.7 ps at SS and -6.2 ps at FF in func | own script `flat_timing` |
| clock trunks on M5-M6 (slice), M6-M7 (top) | no segment below outside via stacks | slice: 291 shapes outside M5-M6; top: 485 outside M6-M7 | `make trunk-report` |
| doorbell to first descriptor | at most 11 cycles | 11 | bench `workload` |
| ingress acceptance | 1000 per 1000 cycles | 1000 | bench `workload` |
| descriptor link use | at least 990 per 1000 cycles | 1000 | bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | pass at both levels | sign-off runs and CI |
| coverage | 90% of lines and branches | slice 99.3% lines, 98.4% branches; top 99.4% lines, 98.8% branches | sign-off runs and CI |
| size | estimate 27,000 cells a slice, 16,000 for the top, 232,000 in all | 47,261 a slice at `CONTEXTS = 4`, 25,287 for the top, 403,375 in all with 64 macros | `scripts/cells_by_unit`, design plan section "Size by unit" |
| sign-off | SIGNOFF PASS at both levels | not reached | `make signoff`, `runs/closure.rst` |

The requirements estimated 27,000 cells a slice and 16,000 for the top,
232,000 in all. Synthesis of the frozen RTL gives 47,261 cells a slice at
`CONTEXTS = 4`, its lowest value (1.75 times the estimate), and 25,287 for
the top (1.58 times), so the engine holds 8 x 47,261 + 25,287 = 403,375
cells with 64 `fakeram_256x64` macros. Nothing was padded or cut. The
design plan, section "Size by unit", gives the cells by unit, generated by
`scripts/cells_by_unit` from the synthesized netlists. The slot tracker
holds about half of the slice, and the merge trees and the ingress hold
94% of the top.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design
review table, the reference model, the two Murphi models, the full RTL at
size with `CONTEXTS = 4` (48,281 cells at 4, 57,715 at 8 and 66,995 at 12
on the RTL of the first count), the self-checking bench (12 runs, all
passing, and a twelve-context build of three of them) with mutants and
coverage in CI at both levels, the constraints for both modes with the
automotive derivation, both levels routed with no router violation and
streamed to GDS, and a whole sign-off run at each level.

RTL freeze: the RTL is frozen at commit cebfc31. The routed runs called
for no RTL change; a later change needs a reason from a report, a review
finding or a failing test, named in its commit (`doc/verification.rst`,
section "RTL freeze").

Landed since the first full pass: a buffer on every scan port (the port
check passes at both levels), a hold repair under the shift constraints
after the tree (not enough at the top, see below), flat timing that
annotates every loaded net across the slice boundary, the clock report's
60 ps check at SS, the size by unit in the design plan, and the hand-off
views of `make handoff` with `doc/integration.rst`.

Open, each listed in `signoff/pending` with its figure:

- The ECO stage. Its incremental detailed route stops on DRT-1231 at a
  scan-enable pin of an untouched flop, four times now at both levels.
  Three ways past it were tried (routing the named net again, routing
  again every net that changed its pins, and holding every other net as
  special wires); the last left 2 shorts and ended on an out-of-memory
  abort. The stage keeps the routed database, so its repairs are not in
  the final layouts.
- The slice's slow tracker leaf (256 ps at its 6 register clock pins),
  which the ECO would split, and its static drop on VSS (0.83%).
- The top's hold at FF on the host-write inputs (-10.3 ps at SS and -11.0 ps at FF): the
  ingress capture registers are clocked 45.7 ps after the register that
  the input budget refers to, and the hold repair stops there on its
  setup margin (RSZ-0064).
- Clock transitions at SS: the slice's leaf above and three spine trunks
  at the top (87.8 ps worst), which the router took partly below their
  layers.
- Clock trunks: the detailed router moves trunk segments off their
  layers (291 shapes in the slice, 485 at the top). Routing the trunks
  first, alone, in rounds, with the lower layers barred outside their pin
  windows, left none on the slice; the signal route around the frozen
  trunks has not been run yet (`runs/closure.rst`).
- Weakness seen in the twelve-context bench: with a descriptor leaving
  every cycle, the release engine pauses in each cycle with an entry
  release, so a listed command's error descriptor waited up to about 200
  cycles (six at four contexts) and its queue's head stood still meanwhile.
  The specification sets no bound, so no check fails.
- Mutant survivor that no run catches: top mutant 104, a list read of
  lane 7 that also writes, which cannot change an output.
- Release 1.0 has not been made, since sign-off is not reached. `make
  handoff` has been run only on the finals of the previous pass
  (slice-route-2 and top-route-3).
- Run times on this machine (15 cores, stages at four threads and the
  router at eight): the slice's route stage took 78 minutes and the top's
  50; the slice's whole sign-off run 24 minutes, the top's about 60 minutes with DRC. By
  these stage times `make signoff` from a clean checkout takes about four
  hours.

## Use

You need the tools of the machine image: `signoff` (the project's sign-off
command, required), Yosys with `read_slang`, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Verilator, Icarus Verilog
and Python 3. `make model` also needs `rumur` (Debian package).

| command | what it does |
|---|---|
| `make test` | the landing checks that CI runs (`.ci/run`) |
| `make bench` | `signoff run signoff/sqe_top.toml --only design,bench` |
| `make model-test` | unit tests of the reference model |
| `make model` | the two Murphi protocol models (not in CI) |
| `make slice-place`, `make top-report` | the flow through placement |
| `make slice-final-views`, `make top-finish` | the flow through GDS (`mk/backend.mk`) |
| `make signoff` | both levels from synthesis to GDS, the sign-off command at each level, then the own checks |
| `make own-checks` | four-state reset run, scan shift simulation, SLVT share, flat timing, and each check's bad input |
| `make clock-report-slice`, `make trunk-report` | clock tree figures with the 60 ps check at SS, and the clock-trunk layer report |
| `make handoff` | the hand-off views of both finished levels under `build/handoff/`, with a manifest |

The test command is `make test`.

## Documents

The specification is in `doc/`: `interface.rst` (ports, registers, formats
and outcomes), `plan.rst` (structure and pipeline), `slice.rst` and
`top.rst` (microarchitecture), `floorplan.rst` (outlines, grids, supply
sources, scan chains and the flow's stages), `clocking.rst`,
`constraints.rst` (budgets and exceptions), `models.rst`,
`verification.rst` (bench, coverage and the RTL freeze), `own_checks.rst`,
`design_review.rst` and `integration.rst` (for the chip integrator). Run records are in `runs/`, starting at
`runs/runs.rst`.
