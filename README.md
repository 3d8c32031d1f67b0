# Topminnow-ATU

Topminnow-ATU is the typed atomic compare-exchange unit beside one L2 slice of a GPU memory
partition. It executes 64-bit and packed-format image atomics (compare-exchange, exchange,
add, min, max, and, or, xor on R64UI, R32UI/SI/F, RG16F/RGBA16F and RGBA8 UNORM/SNORM) from a
16 KB two-way line store, in four lanes, with a fixed hit latency of 7 cycles and one request
every two cycles. It is one flat block, `atu`, in ASAP7 at 900 MHz, with about 50,000 cells,
13 SRAM macros, full scan, MBIST and an IEEE 1149.1 TAP. The repository builds four layouts of
it: the 900 MHz base, its metal revision (IDCODE version 2 on the base's spare cells), a 1 GHz
grade on the base's die and pins, and a square derivative of the base for a square slot.

<img src="runs/atu_placement.png" width="640" alt="Placement of the base layout with its units coloured and named: bank columns, lane strips, tag and queue macros in the west band">

The picture is the base's placement (`make readme-picture`).

## Targets and results

SS is 0.63 V and 100 °C, with 5% OCV and 33 ps (setup) or 8 ps (hold) of uncertainty. The
limits are the specification's, and the 1 GHz grade is held to the same ones at its clock.

| Target | Limit | Base | Revision | 1 GHz grade | Square |
|---|---|---|---|---|---|
| Die | base 209.574 × 140.400 µm; square within 1%, at most 29,425 µm² | 29,424 µm² | the base's | the base's | 171.180 µm a side, 29,303 µm² |
| Setup, every mode, SS and FF | ≥ 0 | +40.1 ps | +40.1 ps | +35.0 ps | +45.6 ps |
| Hold, every mode, SS and FF | ≥ 0 | +2.8 ps | +2.8 ps | +4.5 ps | +2.5 ps |
| Static IR drop at the workload | ≤ 2.4% | 1.81% | 1.81% | 2.00% | 1.98% |
| Workload power | none | 82.0 mW | 82.0 mW | 91.1 mW | 81.9 mW |
| SLVT share | ≤ 28% | 3.21% | 3.21% | 3.67% | 3.34% |
| Scan | 16 chains within 2%, lockup latch at each clock change | 16 × 600, 1 latch | the base's | 16 × 600, 1 latch | 16 × 600, 2 latches |
| Macro clock arrival (DR-14) | within 30 ps of their flops | 19.5 ps | 19.5 ps | 27.6 ps | 8.9 ps |
| Hit latency, throughput | ≤ 11 cycles fixed, ≤ 2.0 cycles a request | 7, 2.0 | 7, 2.0 | 7, 2.0 | 7, 2.0 |
| MBIST proof on the final netlist | 13 macros pass; each stuck bit flags its macro | pass | pass | pass | pass |
| DRC, LVS | clean | pass | pass | pass | pass |
| Sign-off verdict with the release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Source | | release 1.3 run (fresh clone of 6649320) | the same | the same | the same |
| Stuck-at test coverage, 2,000 sampled fault classes (95% interval) | none set | 82.62% (80.85 to 84.27) | 82.67% (80.89 to 84.31) | 82.15% (80.35 to 83.82) | 82.50% (80.71 to 84.16) |
| Scan patterns, replayed through the TAP and the chains | every bit matches | 415, pass | 415, pass | 408, pass | 375, pass |
| Source | | release 1.4 run (fresh clone of 8604187) | the same | the same | the same |

## Status

Release 1.4 (commit bbd0e1f, layouts of commit 8604187) holds all four layouts, which
are release 1.3's byte for byte, and adds their stuck-at coverage and production scan
patterns. RTL freeze is commit a7c2285, and no RTL file has changed since. Closed: `make
signoff SIGNOFF_ARGS="-j 8 --release"` on a fresh clone gave SIGNOFF PASS with the release
bars for the base, the revision, the grade and the square derivative, with every own check
passing on each, the stuck-at runs and their pattern replays included, in 9,966 s
(runs/release_1_4.rst). The open ATPG tool that the machine can install could not run at this
size (runs/atpg_tool.rst), so the coverage comes from a sample of fault classes
(runs/atpg_coverage.rst). Transition faults, capture at speed and bridging faults were not
run. The derivative's plan section was reviewed before its layout (design review DR-21 to
DR-29).
Open, each with its reason in the documents named:

- The SRAM macros have typical-only timing views and no layout, so macro timing, power and IR
  drop are estimates, and DRC and LVS take the macros as their LEF abstracts (integration
  notes).
- Stuck-at test coverage is about 82% on a sample of 2,000 fault classes, held back by the
  macros: 230 classes reach only macro inputs and 73 need known macro read data, since no
  capture observes the one or knows the other (integration notes, section Stuck-at
  patterns, which names the test points that would raise it). The patterns target the
  sampled faults only. Transition faults, capture at speed and bridging faults are not
  covered, and the open ATPG tool could not run at this size (runs/atpg_tool.rst).
- Hold is met by 2.8 ps (base) and 4.5 ps (grade) beyond the 8 ps of hold uncertainty.
- Four mutants survive in sign-off's count; `make mutant-proofs` and `make test-mode-check`
  settle them outside it (verification notes).
- The square derivative meets hold by 2.5 ps beyond the uncertainty, and its bumps assume
  that the chip's bump array lands on its own rows (integration notes). The lanes are not
  fenced, and its placer moved lane 1 into the channel below its banks (runs/square.rst).
- The base's repairs never time the memory wrappers' MBIST inputs, which meet by placement
  alone (+149.8 ps setup at SS, +36.6 ps hold at FF); a rebuild of the base must time them,
  as the grade and the derivative do (runs/release_1_2_1.rst).
- The revision's equivalence check ends undecided, not with a counterexample, on a wrong
  netlist, and the testbench leaves two handshakes unjudged at the edges after a reset pin
  falls (verification notes).

## Using it

`make ci` is the test command. `make signoff` rebuilds every layout from a clean checkout
and signs each off; the user guide (doc/user_guide.rst) gives the commands, the build folder
and the hand-off views. The project needs the installed sign-off command `signoff`, which is
its sign-off and reads `signoff/`, and the implementation tools listed in
[tools/README.rst](tools/README.rst); nothing outside `tools/` names them.

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification |
| [doc/interface.rst](doc/interface.rst) | ports, registers and protocols |
| [doc/integration.rst](doc/integration.rst) | integration notes for chip integration and test |
| [doc/user_guide.rst](doc/user_guide.rst) | commands, builds and hand-off views |
| [doc/release_notes.rst](doc/release_notes.rst) | releases, their commits and how to rebuild them |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the test or run that covers each |
| [doc/verification.rst](doc/verification.rst) | models, testbench, mutants, coverage and the project's own checks |
| [runs/README.rst](runs/README.rst) | the run table and a record of each run that decided something |
