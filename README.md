# Topminnow-ATU

Topminnow-ATU is the typed atomic compare-exchange unit beside one L2 slice of a GPU memory
partition. It executes 64-bit and packed-format image atomics (compare-exchange, exchange,
add, min, max, and, or, xor on R64UI, R32UI/SI/F, RG16F/RGBA16F and RGBA8 UNORM/SNORM) from a
16 KB two-way line store, in four lanes, with a fixed hit latency of 7 cycles and one request
every two cycles. It is one flat block, `atu`, in ASAP7 at 900 MHz, with about 50,000 cells,
13 SRAM macros, full scan with memory test points, MBIST and an IEEE 1149.1 TAP. The
repository builds four layouts of it: the 900 MHz base, its metal revision (IDCODE version 4 on
the base's spare cells), a 1 GHz grade on the base's die and pins, and a square derivative of
the base for a square slot.

<img src="runs/atu_placement.png" width="640" alt="Placement of the base layout with its units coloured and named: bank columns, lane strips, tag and queue macros in the west band">

The picture is the base's placement (`make readme-picture`).

## Targets and results

SS is 0.63 V and 100 °C, with 5% OCV and 33 ps (setup) or 8 ps (hold) of uncertainty. The
limits are the specification's, and the 1 GHz grade is held to the same ones at its clock.

| Target | Limit | Base | Revision | 1 GHz grade | Square |
|---|---|---|---|---|---|
| Die | base 209.574 × 140.400 µm; square within 1%, at most 29,425 µm² | 29,424 µm² | the base's | the base's | 171.180 µm a side, 29,303 µm² |
| Setup, every mode, SS and FF | ≥ 0 | +45.9 ps | +45.9 ps | +45.4 ps | +41.1 ps |
| Hold, every mode, SS and FF | ≥ 0 | +3.8 ps | +3.8 ps | +6.4 ps | +6.8 ps |
| Static IR drop at the workload | ≤ 2.4% | 1.81% | 1.81% | 2.01% | 1.99% |
| Workload power | none | 82.3 mW | 82.3 mW | 91.4 mW | 82.0 mW |
| SLVT share | ≤ 28% | 2.87% | 2.87% | 5.85% | 2.98% |
| Scan | 16 chains within 2%, lockup latch at each clock change | 16 × 644 to 645, 2 latches | the base's | 16 × 644 to 645, 1 latch | 16 × 644 to 645, 2 latches |
| Macro clock arrival (DR-14) | within 30 ps of their flops | 17.5 ps | the base's | 8.1 ps | 6.6 ps |
| Hit latency, throughput | ≤ 11 cycles fixed, ≤ 2.0 cycles a request | 7, 2.0 | 7, 2.0 | 7, 2.0 | 7, 2.0 |
| MBIST proof on the final netlist | 13 macros pass; each stuck bit flags its macro | pass | pass | pass | pass |
| DRC, LVS | clean | pass | pass | pass | pass |
| Stuck-at test coverage, 2,000 sampled fault classes (95% interval) | ≥ 95% at the lower bound | 98.37% (97.69 to 98.86) | 98.31% (97.61 to 98.81) | 98.22% (97.52 to 98.73) | 98.23% (97.53 to 98.74) |
| Scan patterns, replayed through the TAP and the chains | every bit matches | 446, pass | 445, pass | 442, pass | 472, pass |
| Sign-off verdict with the release bars | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Source | | release run of c5bc724 (fresh clone, record of e3ed034) | the same | the same | the same |

## Status

Release 2.0 adds memory test points to the RTL, so that the scan chains observe every
macro's inputs and control its read data, and rebuilds all four layouts with them
(specification, section Memory test points; design review DR-30 to DR-36). The RTL is frozen
at 13eed0f. The functional modes time `mbist_active` at the core clock. With `test_mode` and
`scan_en` low the RTL equals release 1.4's RTL with release 2.0's reset, flush and MBIST
status changes applied to it (formal/test_mode/release_repairs.patch), the IDCODE version
aside. The release notes list what release 2.0 changed.

Release 2.0 is signed off. Its release run (`make signoff SIGNOFF_ARGS="-j 8 --release"` on
a fresh clone of c5bc724, with the renewed record of e3ed034 pulled in before its record
checks) gave SIGNOFF PASS with the release bars for the base, the metal revision, the 1 GHz
grade and the square derivative, and every own check of each passed: the stuck-at runs with
their pattern replays, the MBIST proofs, the scan shift and capture simulations, the
four-state checks, the hand-off checks, the test-mode checks and the test-mode equivalence.
The figures above come from that run. CI passed on a fresh clone of 49634f8 in 531 s.

Open, each with its reason in the documents named:

- The SRAM macros have typical-only timing views and no layout, so macro timing, power and IR
  drop are estimates, and DRC and LVS take the macros as their LEF abstracts (integration
  notes).
- The stuck-at coverage comes from a sample of 2,000 fault classes, since the open ATPG tool
  could not run at this size (runs/atpg_tool.rst), and the patterns target the sampled
  faults only. Transition faults, capture at speed and bridging faults are not covered, and
  the TAP's own tests are not counted (integration notes, section Stuck-at patterns).
- Five mutants survive in sign-off's count, against four in release 1.4, so it catches 28
  of 30 drawn over all modules (29 before) and 17 of 20 in control logic. One survivor
  lies in the test points' gate enable flop, whose effect no port shows; `make
  test-mode-check` catches it, and `make mutant-proofs` settles the four older ones
  (verification notes).
- Hold is met by 3.8 ps (base and revision) beyond the 8 ps of hold uncertainty at the
  tightest layout.
- The hand-off timing models may be up to 25 ps more pessimistic than the flat block, where
  the router's timer and OpenSTA differ on two complex gates behind a slow slew (verification
  notes, section Square derivative).
- The square derivative's bumps assume that the chip's bump array lands on its own rows
  (integration notes). The lanes are not fenced, and its placer moved lane 1 into the
  channel below its banks (runs/square.rst).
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
