# Kuduro-BMR

Kuduro-BMR is the upstream burst-mode gain and wander restorer of one 50G-PON OLT port. Each 884 ps cycle of
`clk_smp` it takes 44 six-bit samples from the receive PHY, corrects every lane with the gain, offset and baseline
wander of the ONU whose burst owns it, and passes the word to the equalizer with no stall. Per-ONU state for 1,024
ONUs lives in a record store on `clk_core` (777.6 MHz). A grant from the scheduler recalls the ONU's record ahead of
its burst, a preamble fit and a second-order tracking loop refine it, and the refined record returns to the store
when the burst ends. The block is one flat level, `kuduro_bmr`, in ASAP7 with ten SRAM macros, closed in
functional, shift and at-speed capture modes.

![Routed kuduro_bmr, run 08](doc/layout_final.png)

The picture is the final database of run 08: the eight `fakeram_256x64` of the record store along the north edge as
face-to-face pairs, the two `fakeregfile_64x64` of the recall FIFO under them at the centre, and the sample path
filling the south, with its routing on M2 to M7. `doc/layout_place.png` shows run 07's placement without wires.

## Targets and results

The design is not signed off. Run 08 (`runs/08_routed_pass.rst`) is the first to reach GDS and a whole `signoff
run`: a clean build of commit a0a3751 (RTL of commit 28a369e), 8 threads up to the tree and 12 in the route stage.
Its verdict is SIGNOFF OPEN: 26 checks pass, and slack, clocks and electrical are open. The misses stand in
`signoff/pending`: setup at SS, slew on data and clock pins, the scan ports' buffers, the reset-gated outputs in
shift and one scan hold path, and among the own checks the insertion delay.

Figures come from run 08's two whole `signoff run`s (the first with `--record`, which wrote `runs/signoff.csv`, the
second with the open items listed) and from `make -k checks` on its final database, unless the row names another
source. Function figures are the same as on commit 986c7d0, whose RTL this is.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput | 44 samples per cycle | 44, no stall (`bench_samples_per_cycle=44`) | bench `workload` |
| Tracking loop latency | 12 `clk_smp` cycles | 10 (`bench_loop_latency_cycles=10`) | bench `latency` |
| Grant to state ready | 6 `clk_core` + 6 `clk_smp` (13.02 ns) | 5 + 4 cycles; 9.27 ns port to port (`bench_grant_ready_ns=9.274`) | specification; bench `latency` |
| Bench | every run passes | 17 of 17 items pass, and gatesim 24 of 24 on the final netlist | signoff |
| Coverage | 90% of lines and branches | 98.7% of lines, 96.6% of branches | signoff |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, 19 of 20 | signoff |
| Recall protocol | no error | 1.8 M and 0.4 M states, no error | `make model` |
| Setup at placement | -44 ps and -64 ps (5% of each period) | -4.3 ps in the flow's mode (met) | flow's place gate |
| Starting utilization | 56% | 56.0%; 60.3% final | `checks/utilization.py` |
| Aspect ratio | 3:2, long side west to east | 255.150 x 170.100 um die, the frozen outline | `checks/outline.py` |
| Cells | about 50,000 (estimate); locked planned size 100,000 | 138,623 synthesized (`synth_cells`), 144,138 final without fill, tap and decap | signoff size; `checks/slvt_share.py` |
| Setup and hold, three modes, SS and FF | no negative slack | **missed**: setup -53.0 ps at SS in func and capture (182 endpoints, TNS -2.49 ns); in shift the reset-gated outputs -1.415 ns and hold at `scan_in[13]` -4.8 ps | signoff slack |
| Slew | Liberty's 0.32 ns | **missed**: 154 pins over at SS (worst 0.4235 ns), 27 at TT, 28 at FF | signoff electrical |
| Port buffers | every port | **missed**: 15 scan ports without a buffer | signoff electrical |
| Insertion delay | 350 ps per fast domain | **missed**: 406.8 ps (`clk_smp`), 393.2 ps (`clk_core`) at SS; 249.4 and 254.6 ps at FF | `checks/clock_tree.py` |
| Skew | 80 ps per fast domain | 61.3 and 68.1 ps at SS, 44.0 and 65.3 ps at FF | `checks/clock_tree.py` |
| SLVT share | 28% of cells | 12.1% (17,458 cells) | `checks/slvt_share.py` |
| Scan shift | every chain | 16 chains shift through on the final netlist | `checks/scan_shift.py` |
| Capture, unknowns | two pulses a period apart per domain; no unknown control output | pass; pass | `checks/capture_pulses.py`, `checks/xprop.py` |
| Routing | M2 to M7, no overflow, clean | no overflow after 18 congestion iterations; detailed routing clean after 7 iterations | flow; signoff routing |
| Static IR drop | 3% per rail | 2.47% on VDD, 2.06% on VSS, with the macros' assumed power | signoff ir |
| Clock slew | 60 ps at TT | **missed**: 75.0 ps at 51 of 14,808 clock pins | signoff clocks |
| Power, `func` | none | 122.7 mW at TT, an estimate (macro views without power data) | signoff power |
| DRC, LVS | clean | drc and lvs pass (drc on 94 of 468 windows; the kit's macros are black boxes) | signoff |
| Logic checks | pass | size, equiv, rtl, structure, crossings pass on the final database | signoff |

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
- Constraints for the three modes, the flow through placement with its gate, and `signoff run --early` passing on
  the placed database.
- The flow's stages to GDS (`make final`), and `make signoff`, which runs the whole `signoff` and the own checks.
  Run 08 took them from an empty build folder to a GDS that passes drc and lvs, with detailed routing clean.
- Hand-off views of run 08's final database (`make handoff`), and the integration notes' pin table from it.
- Own checks (`checks/`, `make checks`): scan shift through every chain on the netlist, a four-state run in which no
  control output is unknown after reset, capture pulses per domain, SLVT share, utilization and outline, insertion
  delay and skew at each corner. Each is seen to fail on a bad input in `tests/checks`, which CI runs. The clock
  tree check first ran on a database in run 08, where it stopped on a command OpenROAD lacks; it is mended.

Open (each in `signoff/pending`, the own check as `clock_tree`):

- Insertion delay at SS is 57 and 43 ps over the limit. On `clk_smp` the port's assumed BUFx2 driver takes 97 ps
  into the wire to the tree's root at the controller. A trial with a buffer at each clock pin gained 55 ps at SS on
  the tree database, not enough alone (`runs/08_routed_pass.rst`).
- Setup at SS: -53.0 ps on 182 endpoints, and slew over 0.32 ns on 154 pins. The flow repairs both on global-route
  parasitics only, and has no repair stage on the routed database yet.
- The scan ports have no buffers, since the scan stage adds them after the flow buffers its ports. This also leaves
  `scan_in[13]` straight on a synchronizer's first stage, the one hold miss (-4.8 ps at FF in shift).
- In shift, the reset-gated outputs (`smp_out_valid`, `smp_out_start`, `rpt_valid`, `gnt_ready`) meet signoff's
  0.884 ns bound on an asynchronous input together with the tester's 2 ns output strobe, which no path can meet.
  The shift budget of these ports or the gating must change.
- Floorplan: global routing needs 18 congestion iterations for the centre corridor, which the recall FIFO pair
  closes. A wider corridor with pins on tracks halved the overflow at placement (branch `floorplan-corridor`,
  `runs/08_routed_pass.rst`), and is not yet routed.
- The design is about 2.8 times the 50,000-cell estimate (138,623 synthesized cells in run 08). The locked planned
  size of 100,000 allows 150,000, so the size check passes, but the die is twice the plan's.
- Detailed routing needs 45 GB at 12 threads, so nothing else heavy fits beside it on a 48 GB machine.
- CI takes about 50 minutes with the flow through placement, against an aim of 20 minutes.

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

It runs side by side the reference-model, flow and own-check tests, three function runs of `signoff run
signoff/kuduro_bmr.toml` (lock, design and bench; coverage; mutants), and the flow through global placement
(`make place-global`, `flow/ci.mk`). The global placement is legalized, and then the placement gates (which fail on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply or a
floorplan or scan target missed) and `signoff run --early` judge it.

`make signoff` builds every stage to GDS (`make final`), runs the whole `signoff run signoff/kuduro_bmr.toml` on
the results of `FLOW_DIR` (default `build/flow`) and then the own checks (`make checks`), and fails if either
fails. It takes hours. `make handoff` writes the hand-off views (GDS, LEF, netlist, SPEF, SDC per mode, Liberty
per mode and corner) under `build/handoff/`, and `make handoff-arcs` compares the models' port arcs with flat
timing of the same database.

The flow's stages are `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make repair` (the
repair on the extracted routed database) and `make final`. A stage reruns when the content of its inputs changes.
Other targets: `make model` runs the Murphi models (about four minutes, outside CI), `make cases` regenerates the
bench cases from the reference model, `make fit-table` regenerates the fit table package, `make image-units` draws
`doc/layout_units.png` from the placed database, and `make image-final` draws `doc/layout_final.png` with its wires
from the final database. Results go under `build/`.

## Tools

The project needs the installed `signoff` command (version 1.6d). It is the project's sign-off: only its SIGNOFF PASS
counts as signed off. The project also uses OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Icarus Verilog 13 (the own simulation checks refuse an older one), Verilator, rumur (`make model`),
ImageMagick (`make image`) and Python 3 with pytest and numpy. `.ci/run` installs the Debian packages that CI needs.
