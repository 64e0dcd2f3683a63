# Kuduro-BMR

Kuduro-BMR is the upstream burst-mode gain and wander restorer of one 50G-PON OLT port. Each 884 ps cycle of
`clk_smp` it takes 44 six-bit samples from the receive PHY, corrects every lane with the gain, offset and baseline
wander of the ONU whose burst owns it, and passes the word to the equalizer with no stall. Per-ONU state for 1,024
ONUs lives in a record store on `clk_core` (777.6 MHz). A grant from the scheduler recalls the ONU's record ahead of
its burst, a preamble fit and a second-order tracking loop refine it, and the refined record returns to the store
when the burst ends. The block is one flat level, `kuduro_bmr`, in ASAP7 with ten SRAM macros, closed in
functional, shift and at-speed capture modes.

![Placed kuduro_bmr, run 07](doc/layout_place.png)

The picture is the placed database of run 07: the eight `fakeram_256x64` of the record store along the north edge as
face-to-face pairs, the two `fakeregfile_64x64` of the recall FIFO under them at the centre, and the sample path
filling the south.

## Targets and results

The design is not signed off, and no whole `signoff run` exists yet. Run 06 is the first pass to reach detailed
routing: the RTL of commit 28a369e through the flow up to commit e960f69, on 8 threads. Its detailed routing first
stopped on off-track north pins (DRT-0206). The route stage now moves every pin onto its track first, and the second
attempt was stopped in its second iteration (`runs/06_full_pass.rst`). Run 07, a clean checkout with earlier recall
FIFO read clocks, reached -25.7 ps after global routing, and its detailed routing was not finished.

Function figures come from `signoff run --only` on the commits named. Layout figures come from run 06 unless the
row says otherwise.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput | 44 samples per cycle | 44, no stall (`bench_samples_per_cycle=44`) | bench `workload`, 986c7d0 |
| Tracking loop latency | 12 `clk_smp` cycles | 10 (`bench_loop_latency_cycles=10`) | bench `latency`, 986c7d0 |
| Grant to state ready | 6 `clk_core` + 6 `clk_smp` (13.02 ns) | 5 + 4 cycles; 9.27 ns port to port (`bench_grant_ready_ns=9.274`) | specification; bench `latency`, 986c7d0 |
| Bench | every run passes | 17 of 17 items pass | `signoff --only bench`, 986c7d0 |
| Coverage | 90% of lines and branches | 98.7% of lines, 96.6% of branches | `signoff --only coverage`, 986c7d0 |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | `signoff --only mutants`, 986c7d0 |
| Recall protocol | no error | 1.8 M and 0.4 M states, no error | `make model` |
| Setup at placement | -44 ps and -64 ps (5% of each period) | -4.3 ps in the flow's mode (met) | run 06 |
| Starting utilization | 56% | 56.0%; 59.9% after the tree | runs 06 and 07, `checks/utilization.py` |
| Aspect ratio | 3:2, long side west to east | 255.150 x 170.100 um die, the frozen outline | run 06 |
| Cells | about 50,000 (estimate); locked planned size 100,000 | 139,050 synthesized | run 06 |
| Insertion delay | 350 ps per fast domain | 337 ps on both, estimated at the tree stage (wires on M5, no derates); not measured after routing | run 06, our STA on `4_cts.odb` |
| Skew | 80 ps per fast domain | 53 ps (`clk_smp`), 62 ps (`clk_core`), estimated as above | run 06, our STA on `4_cts.odb` |
| SLVT share | 28% of cells | 10.9% (15,623 cells) after the tree | run 07, `checks/slvt_share.py` on `4_cts.odb` |
| Scan shift | every chain | 16 chains shift through on the tree-stage netlist | run 07, `checks/scan_shift.py` on `4_cts.odb` |
| Routing | M2 to M7, no overflow, clean | global routing: no overflow after 18 extra iterations, 30.8% of resources; detailed routing not finished (run 06 stopped in its second iteration) | runs 06 and 07 |
| Static IR drop | 3% per rail | not measured | |
| Timing after routing, every mode, SS and FF | no negative slack | not measured; after global routing and its repair the flow's mode stood at -25.7 ps (406 endpoints, TNS -2.51 ns) | run 07 (run 06: -35.2 ps) |
| Logic checks | pass | size, equiv, rtl, structure, crossings and gatesim (24 of 24) pass with run 07's tree-stage database standing in for the final one | run 07, `signoff --only` |
| DRC, LVS | clean | not run (no GDS yet) | |

## State

RTL freeze is declared at commit 3e20653 (`doc/spec.rst`, section RTL freeze), with one change since, 28a369e,
whose reason (the gate-level bench) is listed there. The outline, the edge of every pin and the pin order are in
`doc/integration.rst`, and the flow takes the frozen die as an input. Later RTL changes need a reason from a report,
a review or a failing test.

Closed:

- Specification (`doc/spec.rst`), interface note (`doc/interface.rst`) and the design review table, with the second
  review's five cases settled in the design.
- Two Murphi models of the recall protocol (`doc/recall_models.rst`, `make model`).
- Full-size RTL, a bit-exact Python reference model and a self-checking testbench of twelve runs, all passing under
  `signoff`, with coverage and mutants above their bars and in CI. One mutant survives, the reset value of the
  preamble pattern register, which is never read before a start reloads it; a k-induction proof on a copy of the
  state sets shows this, and is not part of the repository.
- Constraints for the three modes; the flow through placement with its gate, and `signoff run --early` passing on
  the placed database; placement within 5% of both periods.
- The flow's stages to GDS (`make final`) with `make signoff`, which runs the whole `signoff` and the project's own
  checks.
- Own checks (`checks/`, `make checks`): scan shift through every chain on the netlist, a four-state run in which no
  control output is unknown after reset, capture pulses per domain, SLVT share, utilization and outline, insertion
  delay and skew at each corner. Each is seen to fail on a bad input in `tests/checks`, which CI runs.

Open:

- The full pass: no run has finished detailed routing, so there is no GDS, no whole `signoff run` and no own check
  on a final database. Run 06's detailed routing was stopped in its second iteration (38,917 violations after the
  first, 40 minutes an iteration at 8 threads and up to 42 GB), and the machine went to run 07. No check is known
  to fail, so `signoff/pending` is absent.
- Setup after global routing: run 06 stood at -35.2 ps in the flow's mode, worst on the sequencer's target adder,
  fed by the recall FIFO's read port. The clock stage now takes that port's clocks one tree level earlier (commit
  8be88e1). Run 07, a clean checkout of that commit, left -17.3 ps after its tree and -25.7 ps (406 endpoints)
  after global routing, worst on the state sets' broadcast copies. Its detailed routing was not finished.
- Global routing needed 30 congestion iterations in run 06 and 18 in run 07 to clear overflow in the corridor
  between banks 1 and 2, which the recall FIFO pair closes at its south end (`runs/06_full_pass.rst`).
- No timing ECO stage exists yet for the last violations on the routed database.
- The pins are placed off their tracks by up to 24 nm and moved onto them only before detailed routing. The
  floorplan should place them there.
- Insertion delay is 337 ps in run 06's tree-stage estimate against 350 ps, a small margin for the routed wires.
- The design is about 2.8 times the 50,000-cell estimate (139,050 synthesized cells). The locked planned size of
  100,000 allows 150,000, so the size check passes, but the die is twice the plan's.
- Global placement ends in its routability loop without reaching its target, and its overflow stays near 0.19.
- CI takes about an hour with the flow through placement, against an aim of 20 minutes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, integration notes, design review table, recall protocol models note, layout picture |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `refmodel/`, `tools/` | the Python reference model, the case generator, the fit table generator and the pin order table generator |
| `tests/` | generated bench cases (`tests/cases/`), model tests, floorplan check and the own checks' tests |
| `model/` | Murphi models of the recall protocol |
| `constraints/` | the SDC for `func`, `shift` and `capture` |
| `flow/` | the ORFS configuration and the Tcl and Python of each stage, and the hand-off views |
| `checks/` | the project's own checks of what `signoff` does not measure |
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`signoff/pending`) |
| `runs/` | the table of decisive runs and a short record of each |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the reference-model, floorplan-check and own-check tests, then side by side `signoff run
signoff/kuduro_bmr.toml --only lock,design,bench,coverage,mutants` and the flow through global and detailed
placement (`make place`, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal
macro, an unconnected supply or a floorplan or scan target missed), and then `signoff run --early` on the placed
database.

`make signoff` builds every stage to GDS (`make final`), runs the whole `signoff run signoff/kuduro_bmr.toml` and
then the own checks (`make checks`), and fails if either fails. It takes hours. `make handoff` writes the hand-off
views (GDS, LEF, netlist, SPEF, SDC per mode, Liberty per mode and corner) under `build/handoff/`.

Other targets: `make model` runs the Murphi models (about four minutes, outside CI), `make cases` regenerates the
bench cases from the reference model, `make fit-table` regenerates the fit table package, `make synth`,
`make floorplan`, `make place`, `make cts`, `make route` and `make final` run the flow stages, and `make image`
redraws `doc/layout_place.png` from the placed database. `make image-final` draws `doc/layout_final.png` with its
wires from the final database, which no run has reached yet. Results go under `build/`. A stage reruns when the content
of its inputs changes.

## Tools

The project needs the installed `signoff` command (version 1.6d). It is the project's sign-off: only its SIGNOFF PASS
counts as signed off. The project also uses OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Icarus Verilog 13 (the own simulation checks refuse an older one), Verilator, rumur (`make model`),
ImageMagick (`make image`) and Python 3 with pytest and numpy. `.ci/run` installs the Debian packages that CI needs.
