# CI runs of the 4:2:2 release

`make ci` through `.ci/run` on clean clones with an empty HOME:

| Commit | Wall time | Result | Beside it |
|---|---|---|---|
| 64d372f | 36 min 36 s | 13 passed, 1 failed: planted fault 21 survived | top-level `full` set, place and route, simulations (load 22 to 29 on 15 cores) |
| ef7a733 | 23 min 29 s | 14 passed, 0 failed | two captured-second simulations and one place and route |
| 47037f9 | 23 min 35 s | 13 passed, 1 failed: `test-flow` | two captured-second simulations |
| d57387f | 22 min 23 s | 14 passed, 0 failed | nothing of note |
| 2efcbbd | 21 min 1 s | 14 passed, 0 failed | nothing of note |
| 8f3aaf2 | 20 min 58 s | 14 passed, 0 failed | one unit bench at two cores |
| 1cb7c64 | 21 min 0 s | 14 passed, 0 failed | every check but synthesis and the top-level set under `nice`; beside it a top-level testbench build and five top-level cases of a trial fix |
| c86a94f | 18 min 59 s | 14 passed, 0 failed | nothing of note |
| 32a4c66 | 25 min 6 s | 14 passed, 0 failed | nothing of note; planted-fault runs in the caller's session (reverted) |
| 05e8f12 | 23 min 51 s | 14 passed, 0 failed | one out-of-context place and route |
| 127d02f | 21 min 45 s | 14 passed, 0 failed | not recorded |
| 127d02f | 24 min 27 s | 13 passed, 1 failed: `mutants`, the clean return path and glue check ran past its 900 s ceiling (901 s) | the run at the landing |
| 1a8671b | 19 min 22 s | 14 passed, 0 failed | the top-level `full` set at five jobs and the unit benches for the first 20 minutes |
| d712b2b | 19 min 20 s | 14 passed, 0 failed | `make release` of 8f004a7 (its captured seconds), a full-size `make full` of f8f3bed in synthesis and placement and the top-level `full` set at three jobs (load 17 to 31 on 15 cores) |
| 2cda598 | 18 min 16 s | 14 passed, 0 failed | nothing of note |
| 5e3978f | 24 min 42 s | 14 passed, 0 failed | `make release` of 5e3978f from its start (synthesis, then four seeds and six frame runs), the `restart_window` set at two jobs; load 18 to 20 on 15 cores; synthesis 637 s, `ci` set 1,139 s, trace benches 1,172 s, commit bench 1,064 s |
| e5f3c72 | 14 min 5 s | 14 passed, 0 failed | nothing of note (the RTL and checks of 5e3978f); synthesis 797 s, `ci` set 840 s, planted faults 683 s |

Fault 21 turned out to be equivalent (a SAT miter of `lane_flags` against it is proved equal), so it
is listed as such in `tests/mutants.tsv` and row 26 was drawn in its place.

On 47037f9 the `heap_regions` case of `tests/flow/region.sh` reached its 120 s time-out inside
router2's main loop without printing one iteration, while the same case routes in 13 iterations
within seconds on a quiet machine. The load average was about 25 on 15 cores, and router2 runs
worker threads by default. The placement-region cases now run nextpnr with one thread and a
600 s time-out; the whole script then took 81 s.

Synthesis (about 1,400 s) and the 19 top-level cases (about 1,340 s) set the time of every run.

On 8f3aaf2 the planted-fault runs had about 18 top-level simulations running at once, each at about
55 % of a core, while synthesis got 43 % and the `ci` set's own cases about 28 % each, at a load
average of 32 on 15 cores. Synthesis (1,250 s) and the `ci` set (1,253 s) again set the time. From
1cb7c64 on, `run_checks.py --urgent synth,test-top` keeps those two at normal priority and runs
every other check under `nice -n 10`. Its first run had other work beside it and took as long
(synthesis 1,254 s, `ci` set 1,236 s), so the effect is not yet measured.

On c86a94f, with nothing else running, synthesis took 1,129 s and the `ci` set 1,132 s, and the
whole run 18 min 59 s. The planted-fault runs start each copy in a session of its own, and with
autogroup scheduling every session is a group with its own share of the cores whatever its nice
value, so `nice` held them back only in part. Commit 32a4c66 kept them in the caller's session.
Synthesis then took 857 s and the `ci` set 827 s, but the planted faults took 1,393 s instead of
about 910 s and set a wall time of 25 min 6 s, so it was reverted.

On 05e8f12, from a fresh clone with an empty HOME, `.ci/run` passed 14 of 14 checks in 23 min 51 s,
with one out-of-context place and route of the dispatcher (one core) beside it for the first
18 minutes. Synthesis took 1,421 s and the `ci` set 1,402 s, the planted faults 972 s, the trace
benches 859 s (now with 49 restart checks in the trace merge bench) and the dispatcher bench 752 s.

At the landing of 127d02f the planted-fault check failed without any fault: the clean copy of the
check for `rtl/tx/`, the return path bench followed by the top-level `glue` cases, took 901 s under
the load of CI against a 900 s ceiling, so fault 19 (`result_packer.v`, a loop that never ends) had
no passing baseline. That check ran the `glue` cases only because a fault in the return link's
replay buffer is seen at the top level; fault 19 hangs the return path bench itself. From 1a8671b
on, only `rtl/tx/return_link.v` keeps the `glue` cases, the rest of `rtl/tx/` is checked by the
return path bench alone, and the ceiling of a clean check is 1,500 s. On 1a8671b the slowest
baseline was `glue` at 471 s, fault 19 was caught by a time-out at 240 s, and the planted faults
took 757 s instead of 1,329 s. Synthesis (1,126 s) and the `ci` set (1,156 s) again set the time.
