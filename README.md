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

Release 1.2 prepares the block for tape-out. It removes logic that has no
effect at any port (each lane's `line` and `height` registers with the
next-line logic, and the height and slot fields of the context store's
parameter word), because the requirements ask that every cell serve the
function; the surviving mutant in the line field pointed at it, but is not
the reason. It adds 1,512 spare cells in 63 clusters for metal-only
changes and timing models of scan shift to the hand-off
(`runs/21_field_search.rst`, `runs/22_spare_cells.rst`,
`runs/23_tape_out_prep.rst`). The figures below come from the whole
`make signoff SIGNOFF_FLAGS=--record` of the RTL, constraints and scripts
of commit `d49259d` with an empty build folder (`runs/23_tape_out_prep.rst`),
unless a row names another run. The sign-off command ended with
**SIGNOFF PASS** in `hr`, `lr` and `shift`, with the die-area goal and the
goal on the logic's power (now at most 24.4 mW) met (28 checks passed;
frozen, antenna, rebuilt, levels, faults and record had nothing to judge),
and wrote `runs/signoff.csv`. The read-back of the hand-off views passed,
and so did every own check but tree power (in bold below), which the
command does not measure, so `make signoff` ended with exit status 2 and
the design is not signed off. The release run of release 1.2, `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
`0ffd230` with an empty build folder, rebuilt the same layout (equal MD5
sums of the routed DEF and netlists), ended with SIGNOFF PASS with its
record check passing, and gave the same figures and the same single miss
(`runs/24_release_1_2.rst`). Release 1.1's figures stand in
`runs/20_release_1_1.rst` and release 1.0's in `runs/17_release.rst`.

| target | limit | measured | run |
|---|---|---|---|
| throughput in `hr` | at least 2,000 Mpix/s | 2,295 Mpix/s | testbench run `workload`, sign-off `bench` |
| throughput in `lr` | at least 1,000 Mpix/s | 1,147 Mpix/s | testbench run `workload_lr`, sign-off `bench` |
| rate change under traffic | 12 `ck_lp` cycles (30 ns) | 6.62 cycles on RTL, 6.66 on the final netlist, no pixel lost or repeated | `make rate-change` |
| shortest pulse at the switch | 600 ps | 625 ps in simulation on RTL and netlist; pulse-width slack passes in every mode and corner, at least 527.8 ps at SS | `make rate-change`, sign-off `slack` |
| setup, SS with 5% OCV | 40 ps (`hr`) and 75 ps (`lr`) uncertainty | +130.4 ps in `hr`, +601.9 ps in `lr` | sign-off `slack` |
| hold, SS and FF | 8 ps uncertainty | +9.7 ps at FF, +24.1 ps at SS | sign-off `slack` |
| port budgets (ingress, AHB-Lite, pixel lanes and credits, scan) | as the specification | pass; the hand-off models of `hr` and `lr` meet the budgets of `in_data`, `hwdata`, `hrdata` and `out_pixel`, and those of `shift` the scan ports' budgets against `scan_clk` with no arc from a port that shift holds, at SS, TT and FF | sign-off `slack`, `make handoff-readback` |
| core clock skew | 80 ps | 45.1 ps (SS), 43.6 ps (FF) | `make check-clock-tree` |
| insertion through the switch | 350 ps | 334.5 ps (`hr`), 332.4 ps (`lr`) at SS with the late derate | `make check-clock-tree` |
| slew, capacitance, fanout | Liberty and SDC limits | pass (19 of 19 items) | sign-off `electrical` |
| logic power on the workload, TT | at most 24.4 mW (goal of release 1.2) | 24.39 mW, spares included (65.8 mW with 41.4 mW of macros, an estimate from their typical-only views); release 1.1 23.86 mW, release 1.0 35.2 mW | sign-off `power`, `goals` |
| tree power in `lr` | half of `hr` | **0.507** of `hr` at TT with the `workload` runs' activity (3.785 against 7.467 mW); 0.522 with propagated activity | `make check-tree-power` |
| outline | 1.4:1 at 53% starting utilization, die at most 70,300 um2 | 308.45 x 220.32 um core (1.400:1), die 70,260 um2 | `runs/03_outline.rst`, sign-off `goals` |
| pins | ingress west, output east, AHB-Lite north; release 1.0's positions | as required; all 398 signal pins of the routed DEF at release 1.0's position, layer and size (`flow/freeze_pins.py` on it equals `flow/pins_1_0.tsv`) | `make floorplan-check`, `make handoff-readback`, `runs/23_tape_out_prep.rst` |
| M7 reservation | a third of the tracks | 34.0% (1,664 of 4,887 tracks), no shape in a band | `make check-m7` |
| SLVT share | at most 28% of cells | 4.55% of 101,745 cells, spares counted like every other cell | `make check-slvt` |
| static IR drop | 2.5% per rail | 0.70% on VDD, 0.66% on VSS | sign-off `ir` |
| DRC and LVS | no class of error beyond a stock block's | DRC 3 of 3 and LVS 7 of 7 items pass (SRAM macros as black boxes) | sign-off `drc`, `lvs` |
| scan shift | eight chains, one domain each | 8 of 8 chains shift with only `scan_clk` running; none of the 126 spare flops is on a chain | `make check-scan` |
| four-state reset | no unknown control output | none, RTL and netlist, three modes | `make check-xstate` |
| spare cells | about 1.5% of routed cells in clusters of about 24, a cluster within about 25 um of every register | 1,512 of 101,745 cells (1.49%) in 63 clusters of 24; farthest register 22.3 um; widest tie net 24 inputs | `make floorplan-check` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | sign-off `coverage` |
| gate simulation | every run on both netlists, random and all-ones starts | 24 of 24 | sign-off `gatesim` |
| equivalence | final netlist against synthesis and RTL; RTL of 1.2 against 1.1 | pass; 1.2 against 1.1 equal with the three removed fields forced to 0 on the 1.1 side | sign-off `equiv`, `rtl`; `make equivalence`, `make equivalence-release` |
| mutants | 85% of all, 70% in control | 29 of 30, 20 of 20; the survivor cannot be seen at a port | sign-off `mutants` |

The plan estimated about 50,000 instances. One lane synthesizes to about
20,000 cells against the estimate of 12,000, so three lanes (the count
nearest 50,000, `runs/01_trial_count.rst` and `runs/03_outline.rst`) give
78,434 cells after synthesis and, in the routed layout of release 1.2,
100,233 logic cells and 1,512 spares (release 1.1: 78,693 and 99,461 logic
cells), with 20,955 um2 of macros.

What is signed off, open and left out:

* Passed: in the release run of release 1.2 and in the whole sign-off
  with `--record` of its design, the sign-off command in `hr`, `lr` and `shift` with both goals, the
  read-back of every hand-off view and every own check but tree power
  (`runs/23_tape_out_prep.rst`, `runs/24_release_1_2.rst`).
* Not signed off: the design as a whole, while tree power is open.
* Open: tree power (`signoff/pending`), 0.507 of `hr` against half with
  the `workload` runs' activity (0.5069; release 1.1 0.5066, release 1.0
  0.504). Leakage does not halve with the clock, which sets a floor of
  about 0.505 for equal work per cycle, and the clock gates cut only the
  part that scales with the clock.
* Survivor: one mutant of the sign-off draw survives. It holds bit 6 of
  `blue` at 0 at the input of the clamp's comparison `value > 4095` in the
  lane output, which cannot change its result, since that value is already
  0 or positive there and bits 12 and 13 alone decide it. Release 1.1's
  other survivor, in the line field of a lane's saved context, went with
  the field.
* Weaknesses found and not mended: the scheduler's unit bench was not run
  by `tests/unit/Makefile` until release 1.2 (it passes now); the hand-off
  SDC names other reference registers for the port budgets than the
  timing models' comments do; the change of `scan_en` between shift and
  capture is timed by no model; and the `lnk_rst_n` to `in_ready` bound is
  not in the `shift` model.
* Left out or estimated by the sign-off run: DRC runs on a share of the
  die's windows and does not judge rule classes that stock blocks break,
  LVS has no device extraction and takes the SRAM macros as black boxes,
  equivalence holds `scan_en` at 0, and paths, power and IR drop through
  the SRAM macros rest on their typical-only views and are estimates
  (`runs/23_tape_out_prep.rst`).
* RTL freeze: the RTL was frozen at commit `4255778`. Release 1.1 changed
  it with the power breakdown as its reason, one commit a register group,
  and release 1.2 with the rule that every cell serves the function, one
  commit a group of removed logic, both under the locked testbench. Flat
  timing across a hierarchy does not apply, since the block is one level.

## Release

| release | commit | what it is |
|---|---|---|
| 1.2 | `0ffd230` | logic without effect removed, spare cells, scan-shift models; its layout is that of `d49259d`, which had the whole sign-off with `--record` (`runs/23_tape_out_prep.rst`); release run of `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, SIGNOFF PASS with tree power open (`runs/24_release_1_2.rst`) |
| 1.1 | `084c896` | clock gates on low-duty register groups, release 1.0's pins frozen by table; its layout is that of `24fa3b1`, which had the whole sign-off with `--record` (`runs/19_clock_gating.rst`); release run of `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, SIGNOFF PASS with tree power open (`runs/20_release_1_1.rst`) |
| 1.0 | `6823597` | the north-pin layout; release run of `make signoff SIGNOFF_FLAGS=--release` from a clean checkout, SIGNOFF PASS with tree power open (`runs/17_release.rst`) |

Each release builds from its own commit; nothing in the commits of
releases 1.0, 1.1 and 1.2 has changed since their release runs. The
commits from `d49259d` to `0ffd230` add the design review's rows, run
records, documents, the text of the open item and the recorded figures
only, and the commits after `0ffd230` add the release run's record and
documents only. `make handoff`
builds the views for chip integration (`doc/integration.rst`), which also
says what changed for the top level in releases 1.1 and 1.2 and how a
metal-only change uses the spares.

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
