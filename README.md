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

This design repairs five defects of release 1.2 at the output and in the
realignment: the output ports showed their state from before a reset at the
first edge of a restarted core clock, `out_credit_ready` stayed high for up
to three edges after a short core reset so that a credit given then was
wiped, a slice-line whose last pixel was still in its lane when the lane
took new work was never counted finished, a drop or link reset discarded
whole lines of an earlier picture, and a cut more than 128 lines into a
picture left the stream waiting for good. The layout inverts the clock at
the core test mux and turns it back two levels below the tree's root, so
that the upper tree widens the low phase of `ck_hr` to meet the 600 ps
pulse floor (`runs/26_inverted_upper_tree.rst`).

**The sign-off command passes; tree power stays open.** The figures below
come from the whole `make signoff SIGNOFF_FLAGS=--record` of commit
`613c12b` (`runs/27_tall_pictures_and_signoff.rst`), unless a row names
another run. The sign-off command ended SIGNOFF PASS with 28 checks
passed. Of the own checks that followed, tree power failed, as it has since
release 1.0 (`signoff/pending`), and the rest passed. Later commits change
documents and run records only.

| target | limit | measured | run |
|---|---|---|---|
| throughput in `hr` | at least 2,000 Mpix/s | 2,295 Mpix/s | testbench run `workload`, sign-off `bench` |
| throughput in `lr` | at least 1,000 Mpix/s | 1,147 Mpix/s | testbench run `workload_lr`, sign-off `bench` |
| rate change under traffic | 12 `ck_lp` cycles (30 ns) | 6.62 cycles on RTL and 6.66 on the netlist, no pixel lost, repeated or changed | `make rate-change` |
| shortest pulse at the switch | 600 ps | 607.86 ps at the worst core register in `hr` at SS (616.59 ps at FF); own check 608.19 ps at the worst register, 616.9 ps at the switch output, 614.7 ps at the `ck_out` port buffer, 0 register clock pins under 600 ps; `lr` over 1,230 ps | sign-off `slack`, `make check-pulse-width` |
| setup, SS with 5% OCV | 40 ps (`hr`) and 75 ps (`lr`) uncertainty | +108.6 ps in `hr`, +634.3 ps in `lr` (release 1.2: +130.4 and +601.9) | sign-off `slack` |
| hold, SS and FF | 8 ps uncertainty | +9.6 ps at FF, +18.5 ps at SS | sign-off `slack` |
| core clock skew and insertion | 80 ps and 350 ps | skew 54.0 ps, insertion 326.6 ps at SS in `hr` (release 1.2: 45.1 ps and 334.5 ps) | `make check-clock-tree` |
| slew, capacitance, fanout | Liberty and SDC limits | pass (19 of 19 items) | sign-off `electrical` |
| logic power on the workload, TT | at most 24.77 mW (this layout's figure; release 1.2 met 24.4) | 24.768 mW (release 1.2: 24.394); the difference is the repairs' logic, 181 more registers and their clock load | sign-off `power`, `goals` |
| tree power in `lr` | half of `hr` | 0.507 (3.879 of 7.658 mW), open since release 1.0 (`signoff/pending`) | `make check-tree-power` |
| outline and pins | 1.4:1, die at most 70,300 um2, release 1.0's pins | unchanged from release 1.2: 308.45 x 220.32 um core, die 70,260 um2, pins as `flow/pins_1_0.tsv` | `make floorplan-check` |
| static IR drop | 2.5% per rail | 0.98% on VDD, 0.84% on VSS | sign-off `ir` |
| DRC and LVS | no class of error beyond a stock block's | DRC 3 of 3 and LVS 7 of 7 items pass (SRAM macros as black boxes) | sign-off `drc`, `lvs` |
| crossings | every crossing listed | 20 of 20 items pass | sign-off `crossings` |
| constraints | every locked limit binds a mode | `sdc` 33 of 33, `constrained` 26 of 26, `exceptions` 3 of 3, `clocks` 27 of 27 | sign-off |
| scan shift | eight chains, one domain each | 8 of 8 chains shift, none ends on a flop fed from another clock, none of the 126 spare flops is on a chain | `make check-scan` |
| SLVT share | at most 28% of cells | 4.60% of 104,381 cells | `make check-slvt` |
| M7 reservation | a third of the tracks | 34.0% (1,664 of 4,887 tracks), no shape in a band | `make check-m7` |
| four-state reset | no unknown control output | none, RTL and netlist, three modes | `make check-xstate` |
| coverage | 90% of lines and branches | pass | sign-off `coverage` |
| gate simulation | every run on both netlists, random and all-ones starts | 24 of 24 | sign-off `gatesim` |
| equivalence | final netlist against synthesis and RTL | pass | sign-off `equiv`, `rtl`; `make equivalence` |
| mutants | 85% of all, 70% in control | pass; the survivor is release 1.2's (bit 6 of `blue` in the clamp) | sign-off `mutants` |

What is closed, open and left out:

* Closed in the RTL, each with a testbench phase that fails on the RTL
  before its repair and passes now: the port hold for `out_valid` and
  `out_credit_ready` (run `reset_core`), the lane's completion of every
  slice-line still in flight (run `credits +seed=3`, and the four-lane runs
  of `make bench-lanes4`), the realignment that ends only the picture
  that was arriving (run `stall_drop`, four-lane run `drop_whole`), and
  the line count of the realignment, 13 bits wide so that it stays exact
  up to 4,094 lines into a cut picture (run `stall_drop`, four-lane run
  `drop_tall`, with cuts 140 and 194 lines into pictures of 324 and 296
  lines in `hr`; the bound for deeper cuts and for `lr` is the
  specification's argument, not a run). The bench passes in every run,
  throughput is unchanged.
* Closed: the 600 ps floor on the low phase in `hr` at SS, by the inverted
  upper tree (607.86 ps at sign-off).
* Closed: the locked limits give `scan_clk` to the mode `shift` only, and
  `sdc` passes without a pending row.
* The repairs are a new layout run from the RTL, not an ECO: no ECO or
  metal-only script or patch was written for them, so none stays in the
  tree.
* Open: tree power in `lr` against half of `hr` (`signoff/pending`).
* Not run: the Murphi models do not model the drain step of the
  realignment. `make equivalence-release` and its self-test passed on
  this checkout after the sign-off run.
* Weaknesses found and not mended: hold at FF has 9.6 ps of margin; a
  realignment lasts until the pictures that arrived whole have been
  credited, and an `in_sof` waiting meanwhile holds `in_ready` low for
  every stream for up to `DROP_TIMEOUT` link cycles; the timer does not
  trace `core_rst_n` through the port hold's asynchronous clear, so that
  path has no bound; and those of release 1.2 (hand-off SDC reference
  registers, the `scan_en` change between shift and capture, the
  `lnk_rst_n` to `in_ready` bound in `shift`).
* Left out or estimated by the sign-off run: DRC runs on a share of the
  die's windows, LVS has no device extraction and takes the SRAM macros as
  black boxes, equivalence holds `scan_en` at 0, and paths, power and IR
  drop through the SRAM macros rest on their typical-only views.
* RTL freeze: the RTL was frozen at commit `4255778`; releases 1.1 and 1.2
  and these repairs changed it with their stated reasons. The testbench is
  no longer locked. Flat timing across a hierarchy does not apply, since
  the block is one level.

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
only, and the commits after `0ffd230` up to `9f4c9db` add the release run's
record and documents only. The commits after `9f4c9db` are the repairs of
this status, which are no release. `make handoff`
builds the views for chip integration (`doc/integration.rst`), which also
says what changed for the top level in releases 1.1 and 1.2 and how a
metal-only change uses the spares.

## Building and testing

The test command, which CI runs, is

    make check

It runs the reference model's tests, the check that the committed test cases
equal a fresh generation, the unit benches, the sign-off command's lock,
design and bench checks, the four-lane testbench runs, the flow to global placement, the equivalence check
of the placed netlist against the RTL, the early constraint check, the
floorplan check and the project's own checks with their self-tests. It ends
with a line `N passed, N failed`.

Other targets:

| target | what it does |
|---|---|
| `make bench` | every run of the top-level testbench in Verilator |
| `make bench-lanes4` | the listed runs of the testbench on an RTL build with four decoder lanes |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make model` | the two Murphi protocol models (outside CI, needs the `rumur` package) |
| `make place` | the flow through timing repair and detailed placement |
| `make gds handoff` | the layout to GDS and the hand-off views in `build/handoff` |
| `make handoff-readback` | reads every hand-off view back and checks pins, M7 bands, models and constraints |
| `make rate-change` | the rate change under traffic on the RTL and on the final netlist |
| `make check-clock-tree`, `make check-tree-power` | skew and insertion, and tree power in `lr` against `hr`, on the routed layout |
| `make check-pulse-width` | the 600 ps floor of both phases at the switch output, the `ck_out` port buffer and the core registers, in `hr` and `lr` at SS and FF |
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
