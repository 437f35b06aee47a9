# kaslo-sqe: NVMe CMB submission-queue engine

The engine takes NVMe submission-queue entries and PRP lists that the host
writes into the controller memory buffer, walks the lists, cuts every
transfer into 4 KB segments and dispatches segment descriptors, out of order
across commands, to the back-end command queues of an automotive SSD
controller. It is `sqe_top` with eight hardened `sqe_slice` partitions
(`u_slice0` to `u_slice7`), each with eight `fakeram_256x64` CMB macros, on
ASAP7 at 900 MHz at SS with a 5% aging derate on top of 5% OCV.

![routed top](runs/sqe_top-routed.png)

The routed top (top-route-1) from its GDS: eight slices in two rows, the spine between them. The routed slice is in `runs/sqe_slice-routed.png`.

**Status: not signed off.** Both levels have been taken through
clock trees, routing, an ECO stage and GDS, and the sign-off command has
run on the routed slice and, unfinished, on the routed top. The slice's
sign-off run fails on setup (-13.7 ps at SS), transition and clock slew
(one leaf at 138 ps), two DRC markers at its clock pin and the
clock-trunk layers; routing, LVS, equivalence, crossings, bench and
coverage pass. The top was routed on early slice views with its router
stopped after three passes; setup, hold, clocks, power, IR and gatesim
pass in its first run, which did not finish. Every failing item is listed in `signoff/pending`. The figures
below come from the RTL of commit cebfc31 (RTL freeze) and the flow of
the commits named in `runs/`, run on 2026-12-21 and 2026-12-22.

## Targets

| target | bound | measured | run |
|---|---|---|---|
| core clock, setup at SS with aging and OCV | 1.111 ns, WNS >= 0 | slice -13.7 ps (110 endpoints, TNS -450 ps), routed and extracted; top met at every corner on the final slice views | slice and top sign-off runs, `runs/signoff.rst` |
| hold at SS and FF | >= 0 | slice met; top met | same runs |
| clock uncertainty | 33 ps setup, 8 ps hold | in every SDC, `sdc` check passes | slice sign-off run |
| max transition | 100 ps data, 60 ps clock | slice 194 pins over at SS (worst 138 ps, the clock pins of one leaf); top 201 pins over at SS (worst 160 ps) | same runs |
| clock skew at ports, insertion | ports near the mean arrival | slice `clocks` check: skew passes, 8 clock pins over 60 ps; slice registers at 213 / 240 / 292 ps (min / mean / max) at SS | slice sign-off run, `make clock-report-slice` |
| SLVT share | at most 35% of cells | slice 7.7% (54,553 cells), top 5.6% (37,332 cells) | own script `slvt_share` on the final netlists |
| scan chains | every flop in a chain, chains shift intact | slice: 2 chains, 6,884 flops, shift intact; top: not simulated yet | own script `scan_shift_sim` |
| doorbell to first descriptor | at most 11 cycles | 11 | bench `workload` |
| ingress acceptance | 1000 per 1000 cycles | 1000 | bench `workload` |
| descriptor link use | at least 990 per 1000 cycles | 1000 | bench `workload` |
| mutants | 26 of 30, 14 of 20 in control | pass at both levels | `signoff run --only mutants` (CI) |
| coverage | 90% of lines and branches | top 99.4% lines, 98.8% branches; slice 99.3% and 98.4% | `signoff run --only coverage` (CI) |
| static IR drop | 0.5% slice, 1.5% top, fed at the via stacks and the bump array | top passes, fed at its 84 bumps a rail; the slice's line was not reported before the session ended | top sign-off run, `runs/signoff.rst` |
| clock trunks on M5-M6 (slice), M6-M7 (top) | no segment below outside via stacks | slice: 292 shapes outside M5-M6 (309 trunk nets); top: 297 outside M6-M7 (196 trunk nets); the report fails its bad case as it must | `make trunk-report` |
| slice size (estimate) | 27,000 cells | 47,261 at CONTEXTS = 4 after synthesis, 54,553 logic cells routed | `make slice-synth` |
| top size (estimate) | 16,000 cells | 25,287 after synthesis, 37,332 logic cells routed | `make top-synth` |
| sign-off | SIGNOFF PASS at both levels | not reached: both runs unfinished at the end of the session, each with failing checks | `make signoff`, `runs/signoff.rst` |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the design
review table, the reference model, the two Murphi models, the full RTL at
size with `CONTEXTS = 4` (48,281 cells at 4, 57,715 at 8 and 66,995 at 12
on the RTL of the first count), the self-checking bench (12 runs, all
passing, and a twelve-context build of three of them) with mutants and
coverage in CI at both levels, the constraints for both modes with the
automotive derivation, and both levels placed, clock-tree built, routed
and streamed to GDS.

RTL freeze: the RTL is frozen at commit cebfc31. The routed runs called
for no RTL change; a later change needs a reason from a report, a review
finding or a failing test, named in its commit (`doc/verification.rst`,
section "RTL freeze").

Open, each listed in `signoff/pending`:

- Slice setup at SS misses by 13.7 ps after routing (110 endpoints, the
  CMB bank's offer register into the write check), and 194 pins are over
  the 100 ps transition limit, the worst the clock pins of one tracker
  leaf at 138 ps.
- The ECO stage repairs both (setup back to +10 ps, 55 buffers for the
  slews, 23 hold buffers), but its incremental detailed route stopped the
  session in the router's connectivity check on a buffered port net
  (`in_addr[4]`). Until that is solved the stage keeps the routed
  database, at both levels.
- Clock trunks: the router left 292 trunk shapes outside M5-M6 in the
  slice and 297 outside M6-M7 at the top (`make trunk-report`). The ECO
  was to route those trunks again.
- The top was routed on the slice views of the slice's tree stage, not
  the finished slice's, and its router was stopped after three passes
  with 744 violations. Its first sign-off run did not finish in the
  session; the checks it reported are in `runs/signoff.rst`. Setup and
  hold pass there at every corner and mode.
- Flat timing across the hierarchy and the scan shift simulation of the
  top's chains have not run on the final netlists.
- Both levels are well over their size estimates with the context count at
  its minimum. Nothing was padded or cut.
- Weakness seen in the twelve-context bench: with a descriptor leaving
  every cycle, the release engine pauses in each cycle with an entry
  release, so a listed command's error descriptor waited up to about 200
  cycles (six at four contexts) and its queue's head stood still meanwhile.
  The specification sets no bound, so no check fails.
- Mutant survivors that no run catches yet: top 3 and 17 (list claim of one
  context), 104 (a list read of lane 7 that also writes); slice 12, 24 and
  30 (one slot or slot pair each), 98 (release owner) and 105 (claim
  address). Both levels still clear the bars.
- CI takes longer than the 20 minutes aimed at, mostly in the mutant runs
  and the slice's timing-driven global placement (1024 s for the last
  landing).
- Run times: the slice's route stage took 110 minutes on eight threads
  (eight router passes to no violation) and the top's 100 minutes (three
  passes). By the stage times of these runs, `make signoff` from a clean
  checkout takes six hours or more.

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
| `make clock-report-slice`, `make trunk-report` | clock tree figures and the clock-trunk layer report |

The test command is `make test`.

## Documents

The specification is in `doc/`: `interface.rst` (ports, registers, formats
and outcomes), `plan.rst` (structure and pipeline), `slice.rst` and
`top.rst` (microarchitecture), `floorplan.rst` (outlines, grids, supply
sources, scan chains and the flow's stages), `clocking.rst`,
`constraints.rst` (budgets and exceptions), `models.rst`,
`verification.rst` (bench, coverage and the RTL freeze), `own_checks.rst`
and `design_review.rst`. Run records are in `runs/`, starting at
`runs/runs.rst`.
