# Kuduro-BMR

Kuduro-BMR is the upstream burst-mode gain and wander restorer of one 50G-PON OLT port. Each 884 ps cycle of
`clk_smp` it takes 44 six-bit samples from the receive PHY, corrects every lane with the gain, offset and baseline
wander of the ONU whose burst owns it, and passes the word to the equalizer with no stall. Per-ONU state for 1,024
ONUs lives in a record store on `clk_core` (777.6 MHz). A grant from the scheduler recalls the ONU's record ahead of
its burst, a preamble fit and a second-order tracking loop refine it, and the refined record returns to the store
when the burst ends. The block is one flat level, `kuduro_bmr`, in ASAP7 with ten SRAM macros, closed in
functional, shift and at-speed capture modes.

![Placed kuduro_bmr by unit, run 26](doc/layout_units.png)

The picture is run 26's placement on the outline of 255.150 x 170.100 um (drawn by `make image-units`), each cell
coloured by the unit that it belongs to or feeds: the eight `fakeram_256x64` of the record store along the north
edge as face-to-face pairs with their control between and below them, the recall FIFO's two `fakeregfile_64x64` at
the foot of the centre corridor, the lane array filling the south from the sample pins on the west edge to the
outputs on the east, the sequencer in a band from the west under the record store control, the fit and loop in the
middle, and the trees at the east. The port registers and the look-ahead registers stand at the west edge.
`doc/layout_final.png` shows run 25's final database (`make image-final`), since run 26 has none.

## Targets and results

The signed-off design is still release 2.0 (run 19, commit 8f87af9), whose RTL is that before the repairs of section
Repairs after release 2.0. This commit carries those repairs (listed in `doc/spec.rst`, section RTL freeze), the
mend of design review case D11 (commit 1948b98: the sequencer works two registers behind the port registers, so a
grant that waits for its frame's mark asks for its set as the mark comes in), the look-ahead register A without
the sample reset synchronizer's first stage (commit 53a59b7), two changes of the flow (commit 92db332): the tree
stage's macro clock buffers and far-sink copies hang on copies of their level net's driver, and the core stands four
rows inside the frozen die instead of eight, and one more (commit b20a09e): the loads of every clock tree net that
spreads over more than 80 um go, in groups within 20 um, to copies of its driver, which splits the four wide
second-level nets of `clk_core` that put its report port registers late in run 25. No layout of this commit is
finished.

- Run 28 (`runs/28_level_split_layout.rst`) builds this commit in the working folder from run 27's placement, at the
  pinned thread counts, in one `make signoff SIGNOFF_ARGS=--record`. The tree stage split the four second-level nets
  of `clk_core` onto 16 copies of their drivers; with placement estimates the worst slew on those nets went from
  110.6 ps to 55.3 ps and the port registers of `clk_core` from at most 12.5 ps off the domain's mean arrival to
  8.2 ps. Global routing has no overflow and its repair ends at -17.3 ps of setup on 364 endpoints (run 27: -17.2
  ps). Detailed routing is clean after 7 iterations, 852,967 um of wire. On the routed database, with the repair
  stage's extraction and no repair yet, the `clk_core` registers below the gate arrive from 237.2 to 270.2 ps at
  SS and the port registers lie from 3.8 ps before to 9.5 ps after the domain's mean arrival of 258.7 ps (a scratch
  session with the sign-off's measure). The own clock tree check on that database passes: `clk_core` 280.5 ps of
  insertion delay and 36.5 ps of skew at SS (run 26: 303.3 and 68.9 ps), `clk_smp` 304.6 and 50.9 ps. Sign-off's
  `clocks` check on that database (`--only clocks,constrained`) passes every port skew item: `clk_core`'s port
  registers within 9.5 ps of the mean at SS, TT and FF against 64.3 ps (run 25's final database: 82.9 to 85.0 ps),
  so its six pending rows are removed; clock pin slew is 58.5 ps at TT against 60 ps. The repair
  stage's first try was stopped in its first round. Its second try took the extracted routed database from -17.9 ps
  of setup at SS to -25.8 ps after its first round (routed again clean in 2 hours 12 minutes, hold +7.4 ps at FF);
  its ECO round repaired to -1.4 ps past its 10 ps margin, estimated, and was stopped 27 minutes into the third
  iteration of its detailed routing, after 2 hours 45 minutes, to end the working session. So run 28 has no final
  database yet. Its build folder keeps every stage through the repair stage's first round.

- Run 27 (`runs/27_reset_sync_layout.rst`) built commit 53a59b7's RTL and flow from an empty build folder at the pinned
  thread counts: 142,396 synthesized cells, 56.0% at the start, placement gates clean, -17.2 ps of setup after the
  global routing repair and no overflow. It was stopped in detailed routing, so it has no routed or final database.
  On its synthesized netlist the sign-off `crossings` check passes 11 of 11 items, and on its global routing
  database 9 of 9. From that database `signoff run --record --only lock,design,bench,placement,constrained,crossings`
  renewed `bench_grant_ready_ns` (7.006), `core_area_um2` (42,487.1) and `cell_area_um2` (19,608.1, before the
  repair stage) in `runs/signoff.csv`. `constrained` needs a routed database, so `timed_endpoints` stays recorded at
  run 25's 94,024 against this netlist's 97,348 (pending).

- Run 26 (`runs/26_look_ahead_layout.rst`) built commit 1948b98's RTL and this commit's flow on the outline of
  255.150 x 170.100 um through detailed routing at the pinned thread counts: 56.0% at the start, placement gates clean, no overflow after
  global routing, detailed routing clean. On its routed database with the repair stage's extraction, `clk_core`
  reaches 303.3 ps of insertion delay with 68.9 ps of skew at SS, and `clk_smp` 301.4 ps with 43.0 ps (own clock
  tree check). Its repair stage was stopped in its first round, so run 26 has no final database and no sign-off run.
- The last layout that was finished and judged is run 25 (`runs/25_mark_word_signoff.rst`), commit 7caf4d0, whose
  RTL lacks the mend of D11 and whose flow lacks commit 92db332. Its whole `signoff run` gave SIGNOFF FAIL on
  `clocks`: the clock arrivals at `clk_core`'s port registers spread by 82.9 ps at SS against 64.3 ps, with
  `u_core.rpt_data[50]` latest and 54 of 136 port registers over. Its own clock tree
  check failed on `clk_core` (369.7 ps of insertion delay against 350 ps, 111.6 ps of skew against 80 ps), and its
  own utilization check failed (57.0% at the start against 56% within one point). Its `rtl` items stand in
  `signoff/pending` as the tool's, with `checks/rtl_cosim.py` in their place (section State).

Each row names its run. The physical sign-off figures are run 25's, the last layout that was judged, on the RTL before
the mend of D11. The function figures are this commit's RTL (`signoff run --only lock,design,bench` on commit
53a59b7; coverage and mutants in `.ci/run` on a clean clone of 53a59b7).

| Target | Limit | Result | Source |
|---|---|---|---|
| Throughput | 44 samples per cycle | 44, no stall (`bench_samples_per_cycle=44`) | bench `workload` |
| Tracking loop latency | 12 `clk_smp` cycles | 10 (`bench_loop_latency_cycles=10`) | bench `latency` |
| Grant to state ready | 6 `clk_core` + 6 `clk_smp` (13.02 ns) | 5 + 4 cycles; 7.01 ns port to port (`bench_grant_ready_ns=7.006`) | specification; bench `latency`, this commit's RTL |
| Bench | every run passes | 17 of 17 items pass | signoff bench, this commit's RTL |
| Coverage | 90% of lines and branches | 98.5% of lines, 95.8% of branches | signoff coverage, this commit's RTL |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 18 of 20 (survivors in section State) | signoff mutants, this commit's RTL |
| Lane arithmetic | every output bit of release 1.3 | equal over all 2^24 gain and difference pairs and a million random words | `checks/lane_equivalence.py` |
| Recall protocol | no error | 1.95 M and 0.40 M states, no error (on commit bb25ec6's RTL; the recall path has not changed since) | `make model` |
| Netlist against RTL | equal | on this commit's synthesized netlist sign-off `rtl` passes 7 of 7 items (4 of 49,259 compare points rest on its random cycles); on run 25's final netlist it is open, 5,405 of 14,975 registers and the FIFO's read enables (pending, the tool's), while `equiv` proves that netlist equal to its synthesized one and `checks/rtl_cosim.py` finds every output but `scan_out` equal | signoff rtl and equiv; own check |
| Setup at placement | -44 ps and -64 ps (5% of each period) | -1.87 ps on `clk_smp` and +33.22 ps on `clk_core` in the flow's mode, every mode clean (run 27's placement, which run 28 goes on from) | placement stage's gate |
| Starting utilization | 56% | 56.0% at the start and 60.5% on run 28's routed database without fill, tap and decap cells; run 25: 57.0%, missed | `checks/utilization.py` |
| Aspect ratio, outline | 3:2, long side west to east; at most 43,401.1 um2 | 255.150 x 170.100 um die (43,401.0 um2) | `checks/outline.py`; signoff goals |
| Cells | about 50,000 (estimate); locked planned size 100,000 | 142,396 synthesized standard cells (run 27); 130,510 in run 25's final netlist, buffers and ties aside | synthesis report; signoff size |
| Setup after global routing | none at this stage | -17.3 ps on 364 endpoints after the stage's repair, from -31.2 ps on 1,347 (run 28); run 27: -17.2 ps; run 26: +0.1 ps | flow |
| Routing | M2 to M7, no overflow, clean | run 28: no overflow, 1,100,339 um after global routing; detailed routing clean after 7 iterations, 852,967 um of wire; run 26: clean after 8 iterations, 847,545 um of wire | flow |
| Setup and hold, three modes, SS and FF | no negative slack | run 25: setup +1.6 ps at SS in func and capture, +293.5 ps in shift; hold +5.4 ps at FF | signoff slack |
| Slew | Liberty's 0.32 ns; clock pins 60 ps | run 25: 0.315 ns at FF, on the clock tree's buffer `clkbuf_leaf_37_core_clock_regs`; clock pins 53.2 ps at TT | signoff electrical and clocks |
| Insertion delay | 350 ps per fast domain | run 28's routed database: 304.6 ps (`clk_smp`) and 280.5 ps (`clk_core`) at SS; run 25: 311.2 and 369.7 ps (missed) | `checks/clock_tree.py` |
| Skew | 80 ps per fast domain | run 28's routed database: 50.9 ps (`clk_smp`) and 36.5 ps (`clk_core`) at SS, 39.7 and 32.8 ps at FF; port registers of `clk_core` within 9.5 ps of the mean against 64.3 ps (sign-off `clocks` on that database); run 25: 40.0 and 111.6 ps, port registers 82.9 ps (missed) | `checks/clock_tree.py`; signoff clocks |
| Static IR drop | 3% per rail | run 25: 2.47% on VDD, 2.06% on VSS | signoff ir |
| Sign-off | SIGNOFF PASS | runs 28, 27 and 26: not run, no final database (run 28's routed database passes `clocks`' port skew items); run 25: SIGNOFF FAIL, 26 checks pass, `clocks` fails on port skew, `rtl` is open, the own checks pass but clock tree and utilization | signoff; `make checks` |

## Repairs after release 2.0

Eleven faults were found in the design after release 2.0. Each is mended at its cause in the RTL, the reference model
and the documents, and each has a test in the bench that fails on the RTL before its repair and passes now
(`runs/20_repairs.rst`, `runs/22_repairs_layout.rst`, `doc/design_review.rst`, cases D1 to D11). The fixes of
D7 and D8 leave limits that the specification states with their causes (section State, Open).

| Fault | Repair | Test |
|---|---|---|
| The tracking loop diverged at presets 1 and 2, and after a fit bursts ended on wrong decisions | The slope integrates E0, with new presets and per-set remainders; the fit weighs its slope against a prior | model loop and fit tests; bench `onu_config`, nine 12,000-sample bursts held to 1 LSB |
| A copy loaded after its source was captured kept mirroring that set | the copy mirrors only a busy source | bench `latency`, `forwarding` |
| A start in its mark word 16 words after the burst two before was dropped as late | the mark-word base is taken from the recall's fields of the cycle before the mark | bench `frame_late`, `forwarding` |
| Grants held or waiting at `rst_smp_n` were served after the flush | grants at the intake's head are dropped while the flush is pending | bench `reset_smp` |
| A timely grant behind two late grants, or held behind them, was dropped as late | eight ring slots; forwarding up to seven recalls back | bench `frame_late` |
| The fit after a burst cut 6 to 15 words short read a stale r2 | r2 has its own reciprocal unit | bench `latency`, `fit_lanes` |
| A timely grant behind five or more late grants was dropped as late, since the sequencer spent three cycles on each | a late-grant filter drops late recalls at the FIFO head while the held grant waits; sixteen ring slots | bench `forwarding` |
| A grant of an ONU eight recalls back behind five late grants was held until the write-back and dropped as late | forwarding up to fifteen recalls back, the distance in macro A's unused tracked bits | bench `forwarding`, `frame_late`, `reset_smp` |
| A start after a burst that the previous start cut was dropped as late when that burst still drained or waited for its fit | the set it needs is captured by force two cycles ahead, and a generation bit per set drops what still lands for the captured burst | bench `fit_lanes` |
| Such a start in its frame's mark word, or in the word after it, was still dropped, since it is placed at the mark too late to ask | the sequencer works two registers behind the port registers, and a waiting grant asks for its set as its mark comes in, two cycles before its start word can be at S0 | bench `forwarding`, `fit_lanes` |
| The first repair of that drop captured the burst two before as soon as it ended, dropping its fit and last loop updates even when the mark came long after | as above: the set is captured early only when the start comes within two cycles of needing it | bench `fit_lanes` (`mark_word_behind_ended`) |

The corrected samples of a matched ONU now stay within 0.15 LSB of the levels on average at 0.3 LSB of input
noise and whole-LSB offsets, at every preset and for 22 and 44 tracked lanes. Between whole-LSB offsets the input's
six-bit rounding can put even a matched word up to 1 LSB off the levels, and the loop reads up to about 0.4 LSB more
than the matched word, mostly to one side. No random burst after a fit was left on wrong decisions
in the model (`doc/spec.rst`, sections Loop stability and Loop residual and settling). A fit now leaves the slope
to the loop and drops a stale slope from the record.

## Releases side by side

Eight copies of the block sit on the chip, so we measured where its area goes and changed how the lanes compute
without changing what they compute (`runs/18_area_pass.rst`). The gain multiply is now one sum of seven radix-4
Booth rows in S3 that leaves it as a carry-save pair, the triple operand is gone, and a lane holds 120 flops
instead of 155 (commits 057fc9c and 00c0eb1). `checks/lane_equivalence.py` simulates the lane array beside release
1.3's and finds every output bit equal over all 2^24 gain and difference pairs and a million random words. The
bench, coverage and mutants passed with release 1.3's figures. The outline shrank with the area, at the same 3:2 and
56%, with every pin on the same edge in the same order: that is release 2.0. Run 21 laid out the first six repairs
after release 2.0 on the same outline, and they add 3.0% of synthesized cell area (the ring's four more slots, the
forwarding window's copies and the fit's second reciprocal unit). With the last three repairs (a ring of sixteen
slots, the late-grant filter, forwarding fifteen back and the forced capture) the floorplan's sizing counts
17,619.4 um2 of synthesized cells (run 25) against 16,384.2 um2 in run 21, and the block goes back to release
1.3's outline of 255.150 x 170.100 um at 57.0%. The mend of D11 adds two 277-bit look-ahead registers
(17,710.4 um2 in run 26), and with the core four rows inside the die instead of eight the outline starts at 56.0%.
None of runs 21, 25 and 26 is signed off (section Targets and results).

| Figure | Release 1.3 (run 17, commit 7e23756) | Release 2.0 (run 19, commit 8f87af9) | Run 25 (commit bb25ec6's RTL, not released) |
|---|---|---|---|
| Synthesized standard cells | 139,178 | 126,466 (-9.1%) | 142,219 (+12.5% over 2.0) |
| Synthesized cell area | 17,198.1 um2 | 15,782.3 um2 (-8.2%) | 17,619.4 um2 (+11.6%) |
| Final cell area, without fill, tap and decap | 19,049.4 um2, 144,933 cells | 17,276.6 um2 (-9.3%), 129,644 cells | 19,411.8 um2 (+12.4%) |
| Die | 255.150 x 170.100 um (43,401.0 um2) | 247.050 x 164.700 um (40,689.1 um2, -6.2%) | 255.150 x 170.100 um |
| Utilization, start and final | 56.0%, 60.4% | 56.2%, 60.0% | 57.0%, 61.3% |
| Power, `func`, TT (estimate) | 124.9 mW | 115.9 mW (-7.3%) | 116.1 mW (+0.2%) |
| Worst setup, SS | +11.1 ps | +11.6 ps | +1.6 ps |
| Worst hold, FF | +7.5 ps | +8.8 ps | +5.4 ps |
| Insertion delay, SS (`clk_smp`, `clk_core`) | 323.9, 311.2 ps | 299.5, 297.0 ps | 311.2, 369.7 ps |
| Skew, SS (`clk_smp`, `clk_core`) | 43.7, 60.3 ps | 37.3, 49.2 ps | 40.0, 111.6 ps |
| Static IR drop, VDD and VSS | 2.47%, 2.06% | 2.16%, 2.25% | 2.47%, 2.06% |
| SLVT share | 12.7% | 9.6% | 11.1% |
| Wire | 853,896 um | 744,455 um (-12.8%) | 867,580 um (+16.5%) |
| Build to GDS, then sign-off and own checks | 4 h 26 min, 30 and 8 min | 4 h 18 min, 22 and 9 min | 4 h 23 min, 34 and about 25 min side by side |
| Detailed routing peak, route stage and the two repair rounds | 43.7, 44.6, 44.1 GB | 41.1, 41.6, 41.5 GB | 43.8, 44.9, 44.1 GB |
| Sign-off | SIGNOFF PASS (29 checks; `--release` PASS) | SIGNOFF PASS (28 checks, record written; `--release` SIGNOFF PASS) | SIGNOFF FAIL (26 checks pass, `clocks` fails, `rtl` open, record written); no release run |

The aim of 15% less cell area is not reached: the area pass gives 8.2% less synthesized cell area. The multiply is
48% of the lane array and is what limits the figure. Mapping its full adders to the kit's FAx1 reaches -17.6%, but
the mapper then sees no timing through those cells and the netlist misses setup by 817 ps at synthesis. Radix-8
rows with a shared 3G and other multiplier forms save nothing (`runs/18_area_pass.rst`).

## State

RTL freeze is declared at commit 3e20653 (`doc/spec.rst`, section RTL freeze), with twenty-seven changes since, whose
reasons are listed there: 28a369e, c530ef7, 057fc9c and 00c0eb1 (the gate-level bench, run 09's setup miss on the
SRAM write data, run 18's area measurement and its placements), the repairs after release 2.0, ab2ca5c, 4c00251,
5e948be, 75f3a9d, d7ca84f, eb5ba48, c110147, 8f9cb2a, 0dd6db2, 11dffdf, c5adcb9, b7bba0e, 8847ff2, 8b22d43, 1948b98 and 53a59b7 and the
failing tests that each answers, 8593262 (run 22's placement gate), 3472cdd (the sign-off `rtl` check), b8dd57e (run 22's worst path after global
routing), 7cb155c and 1c7e94a (the placements of runs 23 and 24), and 9070417 and bb25ec6 (the first placement of
8b22d43's RTL). The
outline is again the one frozen with the RTL, 255.150 x 170.100 um, since the repairs fill release 2.0's smaller
outline to 60.7%. The edge of every pin and the pin order stay those of `doc/integration.rst`, whose pin table and
outline still describe release 2.0 until the repairs' layout is finished. Later RTL changes need a reason from a
report, a review or a failing test.

Closed:

- Specification (`doc/spec.rst`), interface note (`doc/interface.rst`) and the design review table, with the second
  review's five cases settled in the design.
- Two Murphi models of the recall protocol (`doc/recall_models.rst`, `make model`).
- Full-size RTL, a bit-exact Python reference model and a self-checking testbench of twelve runs, all passing under
  `signoff`, with coverage and mutants above their bars and in CI. Three mutants survive, and we know of no test at
  the block's ports that catches any of them:
  - The lost reset of a set's preamble pattern register (`rtl/kbmr_state_sets.sv`, line 492). The pattern steers a
    lane only where the lane's decision is known, which outside a start word needs the set's preamble flag. The
    same reset clears that flag, and only a start of the set raises it again (directly, or by a later advance, which
    needs the active flag that the start sets). That start loads the pattern in the same cycle, and a start word
    takes its known decisions from the start lane and rate instead of the register. The reset value is therefore
    never read. A k-induction proof on a copy of the state sets shows this, and is not part of the repository.
  - Slot 1 of the ring clearing its waiting flag at its own completion in the cycle that allocates it again
    (`rtl/kbmr_ring.sv`, line 163). A completion leaves only a waiting slot, and a slot is allocated only while it
    is not waiting, so the two never meet. A taken recall sees the slot free in its own cycle. A recall dropped by
    the late-grant filter saw it free one cycle earlier, and nothing was allocated in that cycle, because the
    filter acts only behind a grant that is still held, which stops a take, and never in the cycle of a drop.
    Yosys's `equiv_induct` shows the sequencer with this mutant equal to the original in every register and output
    once the two have agreed for four cycles, as they do from the reset on. That proof is not part of the
    repository either.
  - The sample side's reset request no longer waiting for the old acknowledgement to fall
    (`rtl/kbmr_reset_link.sv`, line 33). A bench test of a second `rst_smp_n` one to six cycles after the release
    of the first (run `reset_smp`) fails on a request that is never set again, but passes with this mutant. By our
    timing argument, not proved, the mutant only brings the second request to the core earlier, within the nine
    cycles that the interface note allows, and every grant without a report is still lost.
- Constraints for the three modes. The resets are asynchronous inputs, held released in shift, and every
  capture-mode exception crosses between the domains or starts at an asynchronous or static input.
- The flow's stages to GDS and `make signoff`. Runs 10, 13, 15 and 16 took them from an empty build folder to a GDS
  that passes drc and lvs, with global routing free of overflow after 6 iterations and detailed routing clean, and each
  round of the repair stage routed the whole design again from its guides, clean after 7 iterations.
- Supply pins: the route stage moves signal pins onto routing tracks and leaves the supply pins on their M7 straps
  (commit 9775b72). In the final databases of runs 13, 15 and 16 all 47 supply pin shapes stand on their straps, and
  in those of runs 19 and 21 all 46 (a scratch OpenROAD session that compares each pin shape with its net's M7
  strap wires, and flags a pin shape moved by 100 nm), against 35 of 47 off by 16 or 32 nm in run 11, whose release
  1.1 carries them so. Releases 1.2, 1.3 and 2.0 carry them on their straps, and so does run 21.
- Setup on the SRAM write data (run 09: -67.1 ps on 50 pins), by a copy of the writeback buffer's entry pointer for
  each byte of the drain word.
- Hold at every corner and mode, by the repair stage's two rounds on the extracted routed database, and slew at
  every corner, by the ECO round's repeaters for each net with pins over 90% of the limit on the extracted wires
  (runs 11, 13 and 15).
- Setup at SS in every mode, by the swap stage (`make swap`, `flow/eco_swap.tcl`), which moves cells of the paths
  under 15 ps of setup slack to a faster threshold voltage on the extracted routed database. The three threshold
  voltages of a cell share one layout, so every wire stays as routed. In run 15 it took the flow's worst setup
  slack at SS from +0.2 to +13.3 ps with 51 swaps and none reverted for hold, and sign-off reads +11.1 ps (run 13,
  without it: -1.9 ps).
- The swap stage's guards, each seen to act on a bad input (`make swap-probe` on run 15's repaired database): a
  resize and a move stop at the swap-in-place check, and a swap of three cells on the worst hold path to SLVT is
  reverted by the hold guard, all three, with hold back at +7.5 ps at FF. The hold
  guard first missed swapped cells whose names carry brackets, which the database escapes and the timer does not, and
  now takes each name from the database. Run 15 and release 1.2 were built with the earlier script, whose guard had
  nothing to revert there. Run 16 built the fixed stage, which made the same 51 swaps and reverted none.
- The clock trees: a buffer at each clock pin, with a repeater on the sample clock's 143 um to its controller, SLVT
  levels and leaf clusters of 40, within the insertion delay, skew and clock slew limits at every corner in releases
  1.3 and 2.0. Run 25 met clock slew and missed `clk_core`'s insertion delay and skew (section State, Open).
- Scan: every scan port buffered, no chain on a synchronizer's first stage, shift timing met at SS and FF.
- Sign-off: SIGNOFF PASS from one `make signoff` on a clean checkout with an empty build folder, for release 1.3
  (run 17) and release 2.0 (run 19, which recorded the moved figures), and SIGNOFF PASS as well for both from
  `signoff run --release` on the same results. Each stage's thread count is pinned in `flow/flow.mk`, and the logs
  of runs 17, 19 and 21 show each stage at its pinned count.
- Hand-off views of run 19's final database (`make handoff`, release 2.0), checked against the layout and flat
  timing (`make handoff-arcs`), and the integration notes' pin table (`make pin-order`), which run 21's final
  database gives again unchanged.
- The layout of the first six repairs after release 2.0 (run 21, commit b88f858, on release 2.0's outline): every
  stage to GDS from an empty build folder at the pinned thread counts, setup, hold and slew met at every corner and
  mode, drc and lvs passing, eight of the nine own checks passing on its final database; hand-off views written
  from it and checked (`make handoff`, `make handoff-arcs`). It is superseded by the later repairs and is not
  released.
- Own checks (`checks/`, `make checks`), each seen to fail on a bad input in `tests/checks`, which CI runs.
- The lane equivalence check (`make check-lane-equivalence`, in CI): the lane array against release 1.3's over all
  2^24 gain and difference pairs and a million random words, every output bit equal.
- The RTL against a gate netlist by co-simulation (`checks/rtl_cosim.py`, `make check-rtl-cosim`, and in `make
  checks` on the final netlist): the RTL and the netlist run side by side in Verilator on the bench's twelve runs,
  and every output but `scan_out` is compared just before each edge of both clocks until test mode. It passes on
  run 21's final netlist against commit b88f858's RTL (142,727 samples of each output), on commit b8dd57e's
  synthesized netlist, on run 24's final netlist (165,580 each) and on run 25's (226,800 each), and fails on run 21's netlist with one AOI21 turned into an OAI21 (73,202 samples
  of `smp_out_data` differ) and on a missing netlist. The kit's flip-flop and clock-gate models do not simulate
  correctly in Verilator, so the check models those cells itself (`checks/rtl_cosim_cells.sv`) and takes every
  other cell from the kit in place.

Open (`signoff/pending` lists the `rtl` items as the tool's, the own clock tree and utilization checks with run 25's
final figures and run 28's routed ones, and the record's `timed_endpoints` with this netlist's):

- The sign-off of this commit. Run 28 has not reached its final database, so no sign-off run, own checks on a final
  database, `--release` or hand-off views exist for it. `make signoff SIGNOFF_ARGS=--record` in the same working
  folder goes on from its last finished stage, the repair stage's first round, which now has a stamp of its own;
  from an empty build folder it builds them all, which takes longer than one working session on this machine (see
  the build time below).
- `runs/signoff.csv` holds run 25's final figures but for `bench_grant_ready_ns`, `core_area_um2` and
  `cell_area_um2`, which run 27 renewed (section Targets and results). `timed_endpoints` is recorded at 94,024 against
  this netlist's 97,348, and the record check fails on it until a whole sign-off run with `--record` renews it (pending).
- Run 25's misses: the port skew of `clk_core` (82.9 ps at SS against 64.3 ps), its insertion delay (369.7 ps
  against 350 ps) and skew (111.6 ps against 80 ps), and the starting utilization (57.0% against 56% within one
  point). Commit 92db332 took the macro clock buffers off the level nets, and on run 26's routed database the own
  checks read 303.3 ps and 68.9 ps on `clk_core`, with a report port register latest, and 56.0% at the start. The
  port skew items still failed on finished layouts of commit 4426e52, which carries 92db332: sign-off fails a pending
  row under which nothing fails, and `make signoff` of that commit from a clean checkout failed on no such row.
  Commit b20a09e splits the wide level nets that the report port registers hang on (run 28); no finished layout has
  shown the result yet.
- Setup at SS had 1.6 ps of margin at run 25's sign-off (run 24: 14.1 ps), and its swap stage ended with 14
  endpoints under its 15 ps margin, on the register file's read into the late-grant filter's source fields. Run 26's
  first repair round found -36.1 ps at SS on its extraction before repair, against run 25's -119.3 ps.
- Late grants still have limits, which the specification states with their causes (sections Bursts and the boundary
  word, Ordering rules). Behind a running burst, with grants a and b of 16 words and c where b ends, c is served
  behind up to ten late grants, and up to fourteen when b runs 32 words or more: the late-grant filter works only
  while b waits for its start, and behind fifteen c waits for b's completion in the ring. A grant of a's ONU after
  them is forwarded up to fifteen recalls back and served behind up to twelve late grants; behind thirteen it is
  held and can be late. Any fixed filter rate, ring and window leaves such a limit, since late grants still take
  their place in recall order.
- The reference model takes a report out of the report queue as soon as its second beat is taken, and the RTL one
  cycle later. After about twelve completions in a row, as behind eleven or more late grants, the RTL drops and
  counts one report that the model keeps. No bench case holds such a run.
- The late-grant filter's compare (commit 8593262) equals the window compare while the stored mark is less than 2^19
  words old. Frame marks come every frame, so this holds at the interface.
- The clock controllers' own 8 registers a domain, ahead of the clock gate, see the clock at up to 348.6 ps at SS
  in run 25 (run 21: 355.0 ps, above the 350 ps limit). `checks/clock_tree.py` leaves them out of the skew.
- The repair stage's rounds still route every net again after they repair, which spends about 10 ps of margin
  in the ECO round (runs 11 and 13), 30 ps in the first round of run 19 (+8.6 ps estimated, -21.8 ps extracted)
  and 10 ps in that of run 21 (+10.0 ps estimated, +0.2 ps extracted), 20 ps in the first round of run 28 (-6.05
  ps estimated, -25.8 ps extracted), and 48 to 64 minutes a round, 2 hours 12 minutes in run 28's first. The swap
  stage now makes up the loss. A probe that routed only the changed nets of run 15's ECO round still swept the
  whole die in its first iteration and held 39.9 GB at 4 threads, so it was stopped there
  (`runs/16_clean_build.rst`), and how long it takes to a clean database is not known.
- A build takes 5 hours or more on this machine (run 25: 4 hours 23 minutes from synthesis to GDS, then 34 minutes
  of sign-off and about 25 of own checks). Run 27 took 11 minutes of synthesis, 67 of floorplan and placement with
  `.ci/run` beside them, 44 for the tree stage and 64 for global routing with its repair. Run 28 took 47 minutes for
  the tree stage and 73 for global routing with its repair, and 108 for detailed routing, clean after 7 iterations with 45.6 GB at its peak.
- The repairs' RTL is 142,219 synthesized standard cells (run 25), about 2.8 times the 50,000-cell estimate (release 2.0:
  126,466; release 1.3: 139,178). Of the 10,086 cells added since run 21, the sequencer's sixteen-slot ring and
  late-grant filter take about 6,500 (a Yosys mapping of the sequencer alone). The
  locked planned size of 100,000 allows 150,000, so the size check passes, but the core is about 1.7 times the
  plan's area.
- Detailed routing still needs more than 40 GB at 12 threads: 43.8 GB in the route stage and 44.9 and 44.1 GB in
  the repair stage's rounds of run 25 (run 24: 43.4, 44.6 and 44.4 GB), so nothing else heavy fits beside it on a
  48 GB machine. The router's own figures put 4.2 GB in the design, pin access, guides and track assignment, and
  the rest in the first iteration's batches of workers; a probe with the C library's heap held to two arenas rose by
  the same 9.4 GB to 10% of that iteration, so the memory is in use, and no option of `detailed_route` sets the
  batch (`runs/19_release_2_0.rst`). The repair stage took 117 minutes in run 25; in run 28 its first round's
  detailed routing alone took 2 hours 12 minutes and the ECO round's first two iterations 2 hours.
- The area pass (run 18) reaches 8.2% less synthesized cell area, against the aim of 15%. Three further attempts
  (the kit's full-adder cell, radix-8 rows with a shared 3G, other multiplier forms) are recorded with their
  figures, and the multiply, 48% of the lane array, is what limits it. The repairs have since taken back that area.
- CI: `.ci/run` on a clean clone of commit b20a09e with an empty HOME passed here in 41 minutes 14 seconds, on 7
  cores (`make ci` at 7 threads) beside run 28's tree stage, above the aim of 20 minutes. At 15 threads on commit
  378a579, alone, it took 22 minutes 22 seconds. CI reports its unrepaired legalized placement and holds it to no
  limit.

## Releases

The repairs after release 2.0 are not released. Run 25 laid out all of them but the mend of D11 and is not signed off,
and runs 26 to 28, with that mend, stopped before their final databases (section Targets and results), so no
`--release` run was made. Release 2.0 carries the faults that the repairs mend
(`doc/design_review.rst`, cases D1 to D11).

Release 2.0 is handed to chip integration from run 19's final database: the area pass on its outline of 247.050 x
164.700 um, the same lane outputs bit for bit as release 1.3. The whole `signoff run` inside one `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit 8f87af9 gave SIGNOFF PASS, every own check passed, and `signoff
run --release` gave SIGNOFF PASS. It is rebuilt from a clean checkout of 8f87af9 with an empty build folder by
`make signoff SIGNOFF_ARGS=--record`, then `signoff run signoff/kuduro_bmr.toml --release -D
results=build/flow/results/asap7/kuduro_bmr/base --out build/signoff_release`, `make handoff` and `make handoff-arcs
HANDOFF_RUN='run 19'`. The build took 4 hours 18 minutes to GDS, and detailed routing held up to 41.6 GB of the
machine's 47 GB, so a rebuild needs that much free memory with nothing else heavy beside it. The hand-off views are
those listed below for release 1.2, written from run 19's database and checked in the same way, and the integration
notes give its outline, pin table and views. `doc/release.rst` gives the stage times and the verdicts.

Release 1.3 is handed to chip integration from run 17's final database, and is the first signed-off release: the
whole `signoff run` inside one `make signoff` on a clean checkout of commit 7e23756 gave SIGNOFF PASS, every own
check passed, and `signoff run --release` gave SIGNOFF PASS as well. Its netlist and DEF are release 1.2's byte for byte.
It is rebuilt from a clean checkout of 7e23756 with an empty build folder by `make signoff`, then `signoff run
signoff/kuduro_bmr.toml --release -D results=build/flow/results/asap7/kuduro_bmr/base --out build/signoff_release`,
`make handoff` and `make handoff-arcs HANDOFF_RUN='run 17'`. The build took 4 hours 26 minutes to GDS in run 17, and
detailed routing held up to 44.6 GB of the machine's 47 GB (45.6 GB in run 16), so a rebuild needs that much free
memory with nothing else heavy beside it. The hand-off views are those listed below for release 1.2, written from
run 17's database and checked in the same way. `doc/release.rst` gives the stage times and the verdicts.

Release 1.2 was handed to chip integration from run 15's final database. It is not signed off, since the die area
goal was then open on its misstated limit; every other check of the whole `signoff run` and every own check passed.
Over release 1.1 it carries setup with a margin (+11.1 ps at SS against +3.7 ps) and the supply pins on their M7
straps. The hand-off views (`make handoff`) are GDS, LEF, the routed netlist, SPEF at SS and FF, the SDC of each
mode and Liberty per mode at SS and FF, built from that database and checked as the integration notes say (`make
handoff-arcs`: the models' port arcs within 1.7 ps of flat timing without derates). `doc/release.rst` gives the
build, the stage times and how to rebuild each release from a clean checkout of its commit.

Release 1.1, from run 11, carries 35 of its 47 M7 supply pin shapes 16 or 32 nm off their straps, each still
overlapping its strap by at least 0.512 of 0.544 um. Release 1.0, from run 09's final database, missed setup at SS
on `clk_core`'s SRAM write data (-67.1 ps) and slew on 234 data pins, besides the misstated die area goal.
`doc/release.rst` keeps the record of both.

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
(`make place-global`, `flow/ci.mk`). The global placement, with its scan chains stitched, is legalized, and then
three checks judge it side by side:

- the placement gates (`flow/check_place.tcl`), which fail on an unconstrained endpoint, a constraint that matches
  nothing, an illegal macro or an unconnected supply;
- the floorplan and scan target check (`make ci-floorplan`, `tests/flow/check_floorplan.py`), which fails on a
  starting utilization more than 2 points off 56%, a macro out of its place (the bank row on the core's north edge
  around its corridor, the FIFO pair centred 2 um under it, each pair mirrored to face its channel, MY and R0, of
  10 or 6 um), a macro channel without its soft blockage, a cell inside a macro halo, a pin on the wrong edge or out
  of lane order, a chain missing, incomplete, mixing domains or more than one flop longer than another of its
  domain, a scan flop left out, a chain that starts or ends on a synchronizer's first stage, a routing layer range
  in the flow's settings that does not end at M7, a signal pin outside that range, or a supply pin off M7;
- `signoff run --early`.

The tests that read a placed database (marked `placed`) run on that legalized database, and fail if it is missing.
They include the capture exception check's two and one that runs the placement gate with a setup limit that no path
can meet. `make check-floorplan` runs the floorplan and scan target check on the placement stage's database.

The placement stage's gate also fails when the worst setup slack in the flow's mode, with wires estimated from the
placement, is below -44 ps on `clk_smp` or -64 ps on `clk_core` (5% of each period), after the stage's own setup
repair. CI's legalized global placement has no timing repair. Built at 4 threads from commit 0fbbfe1, it reads
-63.8 ps on `clk_smp` and +36.5 ps on `clk_core`, where the placement stage reads -1.40 and +52.7 ps, so CI
reports its slack and holds it to no limit. With the repairs after release 2.0 (commit d89f186, 8 threads) CI's
database reads -80.6 ps and +17.3 ps, and with this commit's RTL on its outline (commit dfb4cab, 4 threads) -118.87
and -10.40 ps, where run 22's placement stage reads -17.98 and +37.88 ps; the floorplan and scan target check
passes on both.

`make signoff` builds every stage to GDS (`make final`), runs the whole `signoff run signoff/kuduro_bmr.toml` on
the results of `FLOW_DIR` (default `build/flow`) and then the own checks (`make checks`), and fails if either
fails. It takes hours. `make signoff SIGNOFF_ARGS=--record` has the sign-off run write its figures to
`runs/signoff.csv` instead of comparing them, for the first build of a design whose figures moved, as in run 19;
the file is then committed. `make handoff` writes the hand-off views (GDS, LEF, netlist, SPEF, SDC per mode, Liberty
per mode and corner) under `build/handoff/`, and `make handoff-arcs` compares the models' port arcs with flat
timing of the same database.

The flow's stages are `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make repair` (the
repair on the extracted routed database, in two rounds, the first of which keeps a stamp of its own), `make swap` (threshold voltage swaps on the extracted routed database,
which keep every wire) and `make final`. A stage reruns when the content of its inputs changes. Each stage's thread
count is pinned in `flow/flow.mk`: 8 through the clock tree and 12 from global routing on, since detailed routing and
the repair rounds repeat exactly only at a fixed count. `FLOW_THREADS=N` on make's command line sets every stage to N
for a trial; the figures of the runs hold only at the pinned counts.
Other targets: `make model` runs the Murphi models (about four minutes, outside CI), `make cases` regenerates the
bench cases from the reference model, `make fit-table` regenerates the fit table package, `make image-units` draws
`doc/layout_units.png` from the placed database, and `make image-final` draws `doc/layout_final.png` with its wires
from the final database. `make swap-probe` runs the swap stage on copies of the repair stage's database with a bad
move each. Results go under `build/`.

## Tools

The project needs the installed `signoff` command (version 1.6d). It is the project's sign-off: only its SIGNOFF PASS
counts as signed off. The project also uses OpenROAD-flow-scripts with its ASAP7 platform, Yosys with `read_slang`,
OpenROAD, Icarus Verilog 13 (the own simulation checks refuse an older one), Verilator, rumur (`make model`),
ImageMagick (`make image`) and Python 3 with pytest and numpy. `.ci/run` installs the Debian packages that CI needs.
