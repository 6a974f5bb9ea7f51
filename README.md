# Cerknica-DSC

Cerknica-DSC is the multi-stream Display Stream Compression decoder of a
DisplayPort MST hub. Up to four compressed streams share one 128-bit ingress
link, three time-shared slice lanes decode one pixel a cycle each, and the
reconstructed 36-bit RGB pixels leave on three tagged output lanes. The block
is the single level `cerknica_dsc`, implemented in ASAP7 for an 800 MHz core
clock with eight SRAM macros, and is signed off in the modes `hr`, `lr` and
`shift`.

![Routed layout](runs/cerknica_dsc_routed.png)

## Status

The figures below come from release 1.0, the run of `make signoff
SIGNOFF_FLAGS=--release` from a clean checkout of commit `6823597` with an
empty build folder (`runs/17_release.rst`), unless a row names another run.
That run rebuilt the north-pin layout, and every figure that the sign-off
command records equals that of the whole sign-off of the same layout
(`runs/15_signoff_north_pins.rst`, figures in `runs/signoff.csv`). The
command ended with **SIGNOFF PASS** under its release bars in `hr`, `lr`
and `shift`, with the die-area goal met (29 checks passed, and frozen,
antenna, rebuilt, levels and faults had nothing to judge). One target that
the command does not measure is still missed (tree power, in bold below),
so the design is not signed off. It stands in `signoff/pending` with its
figures and cause, and release 1.0 is handed over with it open.

| target | limit | measured | run |
|---|---|---|---|
| throughput in `hr` | at least 2,000 Mpix/s | 2,295 Mpix/s | testbench run `workload`, sign-off `bench` |
| throughput in `lr` | at least 1,000 Mpix/s | 1,147 Mpix/s | testbench run `workload_lr`, sign-off `bench` |
| rate change under traffic | 12 `ck_lp` cycles (30 ns) | 6.62 cycles on RTL, 6.66 on the final netlist, no pixel lost or repeated | `make rate-change` (`runs/17_release.rst`) |
| shortest pulse at the switch | 600 ps | 625 ps in simulation on RTL and netlist; pulse-width slack passes in every mode and corner, at least 531.5 ps at SS | `make rate-change`, sign-off `slack` |
| setup, SS with 5% OCV | 40 ps (`hr`) and 75 ps (`lr`) uncertainty | +136.5 ps in `hr`, +646.3 ps in `lr` and `shift` | sign-off `slack` |
| hold, SS and FF | 8 ps uncertainty | +11.7 ps at FF (into a macro, estimate), +35.0 ps at SS | sign-off `slack` |
| port budgets (ingress, AHB-Lite, pixel lanes and credits) | as the specification | pass; in the models of both modes one bit each of `in_data`, `hwdata`, `hrdata` and `out_pixel` meets its budget at SS, TT and FF | sign-off `slack`, `make handoff-readback` |
| core clock skew | 80 ps | 28.4 ps (SS), 28.5 ps (FF) | `make check-clock-tree` (`runs/17_release.rst`) |
| insertion through the switch | 350 ps | 332.1 ps (`hr`), 332.2 ps (`lr`) at SS with the late derate | `make check-clock-tree` (`runs/17_release.rst`) |
| slew, capacitance, fanout | Liberty and SDC limits | pass (19 of 19 items) | sign-off `electrical` |
| tree power in `lr` | half of `hr` | **0.511** of `hr` at TT (6.272 against 12.278 mW); 0.506 with the `workload` runs' enable activity | `make check-tree-power` (`runs/17_release.rst`), probe (`runs/16_tree_power_activity.rst`) |
| outline | 1.4:1 at 53% starting utilization, die at most 70,300 um2 | 308.45 x 220.32 um core (1.400:1), die 70,260 um2 | `runs/03_outline.rst`, sign-off `goals` |
| pin sides | ingress west, output east, AHB-Lite north | as required, core clocks on the north edge | `make floorplan-check`, `make handoff-readback` |
| M7 reservation | a third of the tracks | 34.0% (1,664 of 4,887 tracks), no shape in a band | `make check-m7` |
| SLVT share | at most 28% of cells | 4.8% | `make check-slvt` |
| static IR drop | 2.5% per rail | 0.64% on VDD, 0.60% on VSS | sign-off `ir` |
| DRC and LVS | no class of error beyond a stock block's | DRC 3 of 3 and LVS 7 of 7 items pass (SRAM macros as black boxes) | sign-off `drc`, `lvs` |
| scan shift | eight chains, one domain each | 8 of 8 chains shift with only `scan_clk` running | `make check-scan` |
| four-state reset | no unknown control output | none, RTL and netlist, three modes | `make check-xstate` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | sign-off `coverage` |
| gate simulation | every run on both netlists, random and all-ones starts | 24 of 24 | sign-off `gatesim` |
| equivalence | final netlist against synthesis and RTL | pass | sign-off `equiv`, `rtl`; `make equivalence` |
| mutants | 85% of all, 70% in control | 29 of 30, 20 of 20; the survivor reaches no port | sign-off `mutants`, `runs/12_mutant_tests.rst` |

The plan estimated about 50,000 instances. One lane synthesizes to about
20,000 cells against the estimate of 12,000, so three lanes (the count
nearest 50,000, `runs/01_trial_count.rst` and `runs/03_outline.rst`) give
84,616 cells after synthesis and 105,034 in the routed layout, with
20,955 um2 of macros.

What is signed off, open and left out:

* Passed: the sign-off command under its release bars on release 1.0 in
  `hr`, `lr` and `shift` with the die-area goal, the read-back of every
  hand-off view and every own check but tree power (`runs/17_release.rst`).
* Not signed off: the design as a whole, while tree power is open.
* Open: tree power (`signoff/pending`), 0.511 of `hr` against half with the
  power engine's propagated activity, and 0.506 with the enable activity of
  the `workload` runs (`runs/16_tree_power_activity.rst`). Leakage does not
  halve with the clock, which sets a floor of 0.503 for equal work per
  cycle, and lower-leakage leaf buffers left the ratio at 0.511
  (`runs/14_north_clock_pins.rst`).
  One mutant of the sign-off draw survives, in the line field of a lane's
  saved context. The lane's `line` and `height` registers and the field's 12
  context bits feed only each other, so this is logic with no effect at any
  port, and no test at the ports can catch the mutant
  (`runs/12_mutant_tests.rst`, specification section "Slice context").
* Left out or estimated by the sign-off run: DRC runs on a share of the
  die's windows and does not judge rule classes that stock blocks break,
  LVS has no device extraction and takes the SRAM macros as black boxes,
  equivalence holds `scan_en` at 0 and rests on random cycles for one of
  its 70,490 compare points, and paths, power and IR drop through
  the SRAM macros rest on their typical-only views and are estimates
  (`runs/17_release.rst`).
* RTL freeze: the RTL is frozen at commit `4255778`. A later RTL change
  needs a reason from a report, a review or a failing test, given in its
  commit message. Flat timing across a hierarchy does not apply, since the
  block is one level.

## Release

Release 1.0 is commit `6823597`. It holds the RTL, constraints and layout
scripts of the north-pin layout, and its release run of `make signoff` from
a clean checkout rebuilt that layout with the same figures
(`runs/17_release.rst`). `make handoff` builds its views for chip
integration (`doc/integration.rst`). The commits after it up to `b826c1f`
add run records, documents and the text of the open item in
`signoff/pending` only.

## Building and testing

The test command, which CI runs, is

    make check

It runs the reference model's tests, the check that the committed test cases
equal a fresh generation, the unit benches, the sign-off command's lock,
design and bench checks, the flow to global placement, the equivalence check
of the placed netlist against the RTL, the early constraint check, the
floorplan check and the project's own checks with their self-tests. It ends
with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | every run of the top-level testbench in Verilator |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make model` | the two Murphi protocol models (outside CI, needs the `rumur` package) |
| `make place` | the flow through timing repair and detailed placement |
| `make gds handoff` | the layout to GDS and the hand-off views in `build/handoff` |
| `make handoff-readback` | reads every hand-off view back and checks pins, M7 bands, models and constraints |
| `make rate-change` | the rate change under traffic on the RTL and on the final netlist |
| `make check-clock-tree`, `make check-tree-power` | skew and insertion, and tree power in `lr` against `hr`, on the routed layout |
| `make equivalence` | proves the placed netlist equal to the RTL |
| `make signoff` | every stage from a clean checkout to GDS, the hand-off views, the sign-off command, the read-back of the views and the project's own checks; `SIGNOFF_FLAGS=--release` adds the command's release bars |

Results go to `build/`, which must be a link to a folder outside the
checkout (for example `ln -s /var/cache/cerknica build`).

## Tools

The project needs the installed sign-off command `signoff`, which judges
every level (`signoff/cerknica_dsc.toml`, with the locked
`signoff/cerknica_dsc.limits.toml`). Synthesis, place and route, simulation
and equivalence use the tools named in `tools/README.rst`, whose command
lines all live in `tools/`. Verilator, OpenROAD, Yosys, KLayout, Python 3.11
with pytest, and rumur (for `make model`) are also used.

## Contents

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level self-checking testbench |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/` | generated cases, protocol scenarios, unit benches |
| `constraints/` | SDC for the modes `hr`, `lr` and `shift` |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and ECO scripts |
| `checks/` | the project's own checks of what the sign-off command does not measure |
| `signoff/` | sign-off configuration, locked limits and the open items |
| `runs/` | run table, run records and layout pictures |
| `tools/` | every command line of the synthesis, layout, simulation and equivalence tools |
