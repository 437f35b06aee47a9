# kaslo-sqe: NVMe CMB submission-queue engine

The engine takes NVMe submission-queue entries and PRP lists that the host
writes into the controller memory buffer, walks the lists, cuts every
transfer into 4 KB segments and dispatches segment descriptors, out of order
across commands, to the back-end command queues of an automotive SSD
controller. It is `sqe_top` with eight hardened `sqe_slice` partitions
(`u_slice0` to `u_slice7`), each with eight `fakeram_256x64` CMB macros, on
ASAP7 at 900 MHz at SS with a 5% aging derate on top of 5% OCV.

![routed top](runs/sqe_top-routed.png)

The routed top (top-eco-4) from its GDS: eight slices in two rows, the spine between them. The routed slice (slice-eco-6) is in `runs/sqe_slice-routed.png`.

**Status: the slice is signed off, the top is not.** Both levels were
built from synthesis in one empty build folder on 2026-12-23: the RTL of
commit cebfc31 (RTL freeze), the flow of commit 5be3ef6, the stages
slice-place-6 to slice-eco-6 and top-place-7 to top-eco-4. The records are
in `runs/`, this build in `runs/closure-2.rst`. Later commits change only
records, the README and `signoff/pending`.

- Slice (`signoff run signoff/sqe_slice.toml`, whole run, `--record`):
  **SIGNOFF PASS**, 28 checks passed, among them slack (setup +7.0 ps,
  hold +12.1 ps), electrical, clocks, ir (0.37%), DRC, LVS, routing,
  equivalence, gatesim, coverage and mutants.
- Top (`signoff run signoff/sqe_top.toml`, whole run, `--record`):
  **SIGNOFF FAIL**, 25 checks passed, among them DRC, LVS, routing, clocks,
  ir (1.12%), levels, power, gatesim, coverage, mutants and the outline
  goal. Open: setup at SS in func mode misses by 40.1 ps on 46 host-write
  capture registers, and 5 data pins are over 100 ps at SS (140.7 ps
  worst). Its `ir`, `levels` and `record` checks failed only because their
  pending rows had nothing left under them; the rows are removed.
- Own checks on the same finals: the clock-trunk layer report passes at
  the top and fails in the slice (21 shapes on three nets that the ECO
  made trunks); the clock report passes in the slice and fails at the top
  (2 spine trunks at 74.3 and 70.6 ps); scan shift, four-state reset and
  the SLVT share pass; flat timing is given in the table.

Every failing item is listed in `signoff/pending` with its figure and cause.

## Targets

Figures from the build of 2026-12-23 on commit 5be3ef6 (sign-off runs and
own checks on its finals); records in `runs/closure-2.rst`.

| target | bound | measured | run |
|---|---|---|---|
| core clock, setup at SS with aging and OCV | 1.111 ns, WNS >= 0 | slice +7.0 ps; top -40.1 ps in func mode (46 endpoints, `hw_data` into `u_ingress.capture_data`) | slice-eco-6, top-eco-4 sign-off runs |
| hold at SS, TT and FF, both modes | >= 0 | slice +12.1 ps; top +12.1 ps | same runs |
| clock uncertainty | 33 ps setup, 8 ps hold | in every SDC, `sdc` check passes at both levels | same runs |
| data transition | 100 ps | slice: 0 pins over; top: 5 pins over at SS (140.7 ps, behind the ECO's buffer `wire34441`; ports `dl_data[160]` 113.0 ps and `hu_data[15]` 105.4 ps), 2 at TT | same runs |
| clock transition at SS | 60 ps | slice: 0 nets over (56.3 ps); top: 2 nets over (74.3 and 70.6 ps, east spine trunks of 155.8 um) | `make clock-report-slice`, `make clock-report-top` |
| clock skew at ports, insertion | ports near the mean arrival | `clocks` check passes at both levels | sign-off runs |
| port buffers | every port buffered | pass at both levels | sign-off runs |
| static IR drop | 0.5% slice, 1.5% top | slice 0.32% VDD, 0.37% VSS; top 1.12% VDD, 1.11% VSS with the slices' 288 mW | sign-off runs |
| DRC | no violation on the drawn windows | 0 at both levels (slice 45 of 225 windows, top 436 of 2,178; one draw each) | sign-off runs |
| outline | slice at most 20,944 um2, top at most 217,100 um2 | slice 20,943.9 um2 (144.72 um square), top 217,035 um2 | sign-off runs (`goals`) |
| SLVT share | at most 35% of cells | slice 8.2% (55,074 cells), top 5.8% (37,088) | own script `slvt_share` on the final netlists |
| scan chains | every flop in a chain, chains shift intact | slice: 2 chains, 6,884 flops; top: 8 chains through the slices, 62,665 flops; all shift intact | own script `scan_shift_sim` |
| four-state reset | no unknown control output after reset | 0 unknown samples of 4,068 | own script `four_state_reset` |
| flat timing across the hierarchy | WNS >= 0, both modes, SS and FF; every loaded net annotated | every loaded net annotated (0 without parasitics; 2,806 unloaded outputs counted apart); hold passes in both modes at SS and FF (+12.1 ps worst); setup -48.2 ps in func mode at SS (the top's host-write inputs), +156.3 ps at FF | own script `flat_timing` |
| clock trunks on M5-M6 (slice), M6-M7 (top) | no segment below outside via stacks | slice: 21 shapes on the 3 nets made by the ECO's leaf split; top: 0 (pass) | `make trunk-report` |
| doorbell to first descriptor | at most 11 cycles | 11 | bench `workload` |
| ingress acceptance | 1000 per 1000 cycles | 1000 | bench `workload` |
| descriptor link use | at least 990 per 1000 cycles | 1000 | bench `workload` |
| mutants | 85% of 30, 70% of 20 in control | slice 100% and 100%; top 100% and 95% | sign-off runs |
| coverage | 90% of lines and branches | slice 99.3% lines, 98.4% branches; top 99.4% lines, 98.8% branches | sign-off runs |
| size | estimate 27,000 cells a slice, 16,000 for the top, 232,000 in all | 47,261 a slice at `CONTEXTS = 4`, 25,287 for the top, 403,375 in all with 64 macros | `scripts/cells_by_unit`, design plan section "Size by unit" |
| sign-off | SIGNOFF PASS at both levels | slice PASS; top FAIL (setup, data transitions) | `make signoff`, `runs/closure-2.rst` |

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
automotive derivation, both levels routed and streamed to GDS, the slice
signed off, and the hand-off views of `make handoff` with
`doc/integration.rst`.

RTL freeze: the RTL is frozen at commit cebfc31. The routed runs called
for no RTL change; a later change needs a reason from a report, a review
finding or a failing test, named in its commit (`doc/verification.rst`,
section "RTL freeze").

Landed in this build: the clock trunks are routed first in rounds and held
while the rest routes (no trunk shape off its layers after the route stage
at either level); extra M5 straps at the slice's rail ends beside macros
(the slice's drop from 0.83% to 0.37%) and a wider M8 mesh at the top
(from 2.33% to 1.12%); an ECO that applies at both levels, routing again
the nets whose wires the route stage cut inside their own pins (the cause
of DRT-1231) and holding the untouched trunks, followed by a shift-mode
pass; the ECO splits the slice's slow tracker leaf (234.9 ps to under
60 ps) and repairs the top's hold in both modes.

Open, each listed in `signoff/pending` with its figure:

- Top setup, -40.1 ps at SS on 46 host-write inputs. The `hw_*` budget
  refers to a register on column 2's local tree (clocked at 507.7 ps at
  SS) and the capture registers sit on column 0's (420.3 ps). The ECO's
  hold buffers, judged before they had wires, left -17.2 ps after the func
  pass; the shift-mode pass, repairing hold to its margin with setup read
  under the shift constraints, took it to -40.1 ps. A zero hold margin in
  that pass was tried outside the build and removes only its own part.
  The fix lies in the top's tree: balance the capture registers to the
  reference, or take the reference from their own tree.
- Top data transitions: 5 pins over 100 ps at SS, behind a buffer that
  the shift pass added (140.7 ps once routed) and on two port nets that
  neither the repair nor the ECO's driver sizing reaches.
- Top clock transitions: the two east spine trunks (74.3 and 70.6 ps over
  155.8 um each) need a repeater between the column buffers.
- Slice trunk layers: 21 shapes below M5 on the three nets that the ECO's
  split of the slow tracker leaf made into trunks, which its incremental
  route laid partly on M3 and M4.
- Flat timing: setup -48.2 ps in func mode at SS, on the same host-write
  inputs as the top's setup miss; hold passes in both modes at SS and FF.
- Weakness seen in the twelve-context bench: with a descriptor leaving
  every cycle, the release engine pauses in each cycle with an entry
  release, so a listed command's error descriptor waited up to about 200
  cycles (six at four contexts) and its queue's head stood still meanwhile.
  The specification sets no bound, so no check fails.
- Mutant survivor that no run catches: top mutant 104, a list read of
  lane 7 that also writes, which cannot change an output.
- Release 1.0 has not been made, since the top is not signed off. `make
  handoff` has not been run on this build's finals, and the release run's
  extra DRC draws (`--seed`) have not been run.
- Run times on this machine (15 cores, stages at four threads and the
  router at eight): synthesis through both placements 47 minutes; the
  slice's route stage 78 minutes beside the top's tree and route stages
  (15 and 78 minutes); the slice's ECO with its finish 19 minutes and the
  top's 27; the slice's whole sign-off run 24 minutes and the top's 45.
  `make signoff` from a clean checkout therefore takes about four hours.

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
