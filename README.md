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

The figures below come from the third routed layout of `runs/`, built by
`make gds handoff` at commit `aa947e6` unless a row names another run, and
from the whole sign-off run on it (`runs/11_signoff_third_layout.rst`).
The whole sign-off run on this layout ended with **SIGNOFF PASS** (28
checks passed; frozen, antenna, rebuilt, levels, faults and record had
nothing to judge), and its figures are recorded in `runs/signoff.csv`. Two
targets that the sign-off command does not measure are still missed
(insertion delay and tree power, in bold below), and five mutants survive
the testbench (`runs/11_signoff_third_layout.rst`). The open items stand
in `signoff/pending` with their figures and causes.

| target | limit | measured | from |
|---|---|---|---|
| throughput in `hr` | at least 2,000 Mpix/s | 2,295 Mpix/s | testbench run `workload` |
| throughput in `lr` | at least 1,000 Mpix/s | 1,147 Mpix/s | testbench run `workload_lr` |
| rate change under traffic | 12 `ck_lp` cycles (30 ns) | 16.6 ns (6.6 cycles), no pixel lost or repeated | testbench run `rate_change` |
| shortest pulse at the switch | 600 ps | 625 ps in simulation; pulse-width slack passes | testbench, sign-off `slack` |
| setup, SS with 5% OCV | 40 ps (`hr`) and 75 ps (`lr`) uncertainty | +156.4 ps in `hr`, +627.5 ps in `lr`, +713.1 ps in `shift` | sign-off `slack` (72 of 72 items) |
| hold, SS and FF | 8 ps uncertainty | +7.7 ps at FF (into a macro, estimate), +15.9 ps at SS | sign-off `slack` |
| port budgets (ingress, AHB-Lite, pixel lanes and credits) | as the specification | pass; `ck_out` pin 0.7 ps ahead of its 158 registers' mean at the tree step | sign-off `slack`, `make early`, `runs/11_signoff_third_layout.rst` |
| core clock skew | 80 ps | 36.7 ps (SS), 27.4 ps (FF) | `make check-clock-tree` |
| slew, capacitance, fanout | Liberty and SDC limits | pass | sign-off `electrical` |
| insertion through the switch | 350 ps | **374.7 ps** (SS, late derate); best layout 367 ps | `make check-clock-tree`, `runs/11_signoff_third_layout.rst` |
| tree power in `lr` | half of `hr` | **0.510** of `hr` (TT) | `make check-tree-power` |
| outline | 1.4:1 at 53% starting utilization | 308.45 x 220.32 um core (1.400:1), 54.5% after legalization | `runs/03_outline.rst`, `make floorplan-check` |
| pin sides | ingress west, output east, AHB-Lite north | as required | `make floorplan-check` |
| M7 reservation | a third of the tracks | 34.0% (1,664 of 4,887 tracks), no shape in a band | `make check-m7` |
| SLVT share | at most 28% of cells | 4.8% | `make check-slvt` |
| static IR drop | 2.5% per rail | 0.60% on VDD, 0.66% on VSS | sign-off `ir` |
| DRC and LVS | no class of error beyond a stock block's | DRC 3 of 3 and LVS 7 of 7 items pass (fakerams as black boxes) | sign-off `drc`, `lvs` |
| scan shift | eight chains, one domain each | 8 of 8 chains shift with only `scan_clk` running | `make check-scan` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.7% of branches | sign-off `coverage` |
| gate simulation | every run on both netlists, random and all-ones starts | 24 of 24 | sign-off `gatesim` |
| equivalence | final netlist against synthesis and RTL | pass | sign-off `equiv`, `rtl`; `make equivalence` |
| mutants | 85% of all, 70% in control | 26 of 30, 19 of 20; five survivors without a better test yet | sign-off `mutants` |

The plan estimated about 50,000 instances. One lane synthesizes to about
20,000 cells against the estimate of 12,000, so three lanes (the count
nearest 50,000, `runs/01_trial_count.rst` and `runs/03_outline.rst`) give
84,616 cells after synthesis (89,272 in the trial count) and 102,722 in
the routed layout, with 20,955 um2 of macros. Figures of paths through the SRAM macros rest on their
typical-only timing view and are estimates.

What is closed and open, by area:

* Closed: specification, interface, integration notes and design review
  (`doc/`); reference model and generated cases; both Murphi models (`make
  model`, not in CI); full RTL; testbench with twelve runs passing from
  zeros, ones and random starts; flow to GDS with hand-off views; the
  project's own checks, each seen to fail on a bad input.
* RTL freeze: the RTL is frozen at commit `4255778`. A later RTL change
  needs a reason from a report, a review or a failing test, given in its
  commit message.
* Signed off: the whole sign-off run on the third layout passed
  (`runs/11_signoff_third_layout.rst`, figures in `runs/signoff.csv`).
* Open: the items of `signoff/pending` (insertion delay, tree power) and
  better tests for the five surviving mutants listed in the run record.
  Flat timing across a hierarchy does not apply, since the block is one
  level.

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
| `make signoff` | every stage from a clean checkout to GDS, the hand-off views, the sign-off command and the project's own checks |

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
