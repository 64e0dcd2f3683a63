# Kuduro-BMR

Kuduro-BMR is the upstream burst-mode gain and wander restorer of one 50G-PON OLT port. Each 884 ps cycle of
`clk_smp` it takes 44 six-bit samples from the receive PHY, corrects every lane with the gain, offset and baseline
wander of the ONU whose burst owns it, and passes the word to the equalizer with no stall. Per-ONU state for 1,024
ONUs lives in a record store on `clk_core` (777.6 MHz). A grant from the scheduler recalls the ONU's record ahead of
its burst, a preamble fit and a second-order tracking loop refine it, and the refined record returns to the store
when the burst ends. The block is one flat level, `kuduro_bmr`, in ASAP7 with ten SRAM macros, to be closed in
functional, shift and at-speed capture modes.

![Placed kuduro_bmr, run 03](doc/layout_place.png)

The picture is the placed database of run 03: the eight `fakeram_256x64` of the record store along the north edge as
face-to-face pairs, the two `fakeregfile_64x64` of the recall FIFO under them at the centre, and the sample path
filling the south.

## Targets and results

The design is not signed off. It has been taken through placement; clock tree, routing, GDS and the full sign-off
run have not been run yet. Function figures come from `signoff run --only lock,design,bench,coverage,mutants` on
commit c818f8e (the bench also passes on the later commits); layout figures from run 03 (`runs/`), on the RTL of commit c818f8e.

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput | 44 samples per cycle | 44, no stall (`bench_samples_per_cycle=44`) | bench `workload` |
| Tracking loop latency | 12 `clk_smp` cycles | 10 by construction; 11 seen at the ports (`bench_loop_latency_cycles=11`) | specification; bench `latency` |
| Grant to state ready | 6 `clk_core` + 6 `clk_smp` (13.02 ns) | 5 + 4 cycles; 9.27 ns port to port (`bench_grant_ready_ns=9.274`) | specification; bench `latency` |
| Bench | every run passes | 12 of 12 runs pass | `signoff --only bench` |
| Coverage | 90% of lines and branches | 98.6% of lines, 96.1% of branches | `signoff --only coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 19 of 20 (95%) | `signoff --only mutants` |
| Recall protocol | no error | 1.8 M and 0.4 M states, no error | `make model` |
| Setup at placement, `clk_smp` | -44 ps (5% of 884) | -57.1 ps, 116 endpoints, TNS -1.78 ns (missed) | run 03 |
| Setup at placement, `clk_core` | -64 ps (5% of 1286) | +13.4 ps (met) | run 03 |
| Starting utilization | 56% | 55.9% (`IFP-0104 Effective utilization: 0.559`) | run 03 |
| Aspect ratio | 3:2, long side west to east | 255.15 x 170.10 um die | run 03 |
| SLVT share | 28% of cells | 12.3% at placement (17,832 of 144,479) | run 03 |
| Cells | about 50,000 (estimate); locked planned size 100,000 | 139,335 synthesized | run 03 |
| Insertion delay, skew | 350 ps, 80 ps | not measured (no clock tree yet) | |
| Static IR drop | 3% per rail | not measured | |
| Routing, DRC, LVS, GDS | M2 to M7, clean | not run | |

## State

Closed:

- Specification (`doc/spec.rst`), interface note (`doc/interface.rst`) and the design review table, with the second
  review's five cases settled in the design.
- Two Murphi models of the recall protocol, which fixed the ring, copy, buffer and arbitration rules before the
  record store was written (`doc/recall_models.rst`, `make model`).
- Full-size RTL, a bit-exact Python reference model and a self-checking testbench of twelve runs, all passing under
  `signoff`, with coverage and mutants above their bars.
- Constraints for the three modes, the flow through placement with its gate, and `signoff run --early` passing on
  the placed database.

Open:

- Setup at placement misses the 5% bar on `clk_smp` by 13 ps (-57.1 ps against -44 ps), all of it in the lane array's S1
  stage behind a fanned-out group register; `clk_core` meets it. `runs/03_timing_round.rst` gives the paths and the
  next fix.
- The design is about 2.8 times the 50,000-cell estimate. The 44 lane corrections alone are about 80,000 cells.
  The locked planned size of 100,000 allows 150,000 synthesized cells, so the size check passes, but the die is
  twice the plan's.
- Global placement ends on a divergence at an overflow of about 0.2 in every run so far.
- The gain of the tracking loop wrapped to 0 instead of saturating at 4095 in the RTL. It is fixed, and a model test
  states the rule, but no bench case reaches that gain, so the RTL fix rests on review alone.
- Two mutants survive: the flush-request acknowledge in the reset link (its only effect is that `gnt_ready` falls
  sooner) and the reset value of the preamble pattern register (reloaded at every burst start before any use). No
  check derived from the specification can see either.
- The bench sees a loop latency of 11 cycles at the ports, one more than the design's count of 10; the difference is
  in how the bench detects the first corrected word, and has not been traced.
- Clock tree, routing, GDS, hand-off views and the full `signoff run` have not been run. CI takes about an hour,
  most of it the flow through placement, against an aim of 20 minutes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface note, design review table, recall protocol models note, layout picture |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our behavioural models of the two SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `refmodel/`, `tools/` | the Python reference model, the case generator and the fit table generator |
| `tests/` | generated bench cases (`tests/cases/`), model tests, floorplan check and its tests |
| `model/` | Murphi models of the recall protocol |
| `constraints/` | the SDC for `func`, `shift` and `capture` |
| `flow/` | the ORFS configuration and the Tcl and Python of each stage |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | the table of decisive runs and a short record of each |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the reference-model and floorplan-check tests, `signoff run signoff/kuduro_bmr.toml --only
lock,design,bench,coverage,mutants`, the flow through global and detailed placement (`make place`, which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply or a floorplan or
scan target missed), and `signoff run --early` on the placed database.

Other targets: `make model` runs the Murphi models (about four minutes, outside CI), `make cases` regenerates the
bench cases from the reference model, `make fit-table` regenerates the fit table package, `make synth`,
`make floorplan` and `make place` run the flow stages, and `make image` redraws `doc/layout_place.png` from the placed
database. Results go under `build/`.

## Tools

The project needs the installed `signoff` command (version 1.6d). It is the project's sign-off: only its SIGNOFF PASS
counts as signed off. The project also uses OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Verilator, rumur (`make model`), ImageMagick (`make image`) and Python 3 with pytest and numpy. `.ci/run`
installs the Debian packages that CI needs.
