Runs
====

One row per run that reached a stage. WNS and TNS are func setup at the slow
corner (ns); hold is func at the fast corner where it was run. The record
named in the last column has the details.

==========  =======  ==========  =======  ==========  ======  ========  ====  ==========  ===================
date        commit   stage       WNS      TNS         hold    overflow  DRC   cell area   record
==========  =======  ==========  =======  ==========  ======  ========  ====  ==========  ===================
2026-12-22  a20e14b  synthesis                                                1.387 mm2   synth-sizing.rst
2026-12-22  85d72c8  placement   -8.34    -14155.14   not     71,894          1.595 mm2   place-first.rst
                                                      run     (trial)         after scan
2026-12-23  a20e14b  placement   -3.70    -8080.70                            1.782 mm2   place-synthesis.rst
2026-12-23  a20e14b  placement   -2.95    -7290.29                            1.720 mm2   place-synthesis.rst
2026-12-23  a20e14b  placement   -2.60    -5706.80                            1.730 mm2   place-repair.rst
2026-12-23  a20e14b  placement   -1.44    -1639.50    -0.35                   1.757 mm2   place-repair.rst
2026-12-23  a20e14b  placement   -1.27    -1549.18                            1.756 mm2   place-repair.rst
2026-12-23  a20e14b  placement   -1.19    -1450.64                            1.756 mm2   place-repair.rst
2026-12-23  ff7f612  placement   -0.415   -0.673                              1.780 mm2   place-rtl-timing.rst
2026-12-23  000469f  global rte                       not     2,316           2.049 mm2   cts-groute-after-rtl.rst
                                                      run
2026-12-23  ff7f612  clock tree  -0.77    -20.41      -1.37                   2.067 mm2   cts-groute-after-rtl.rst
2026-12-23  ff7f612  global rte                        -1.37   7,760           2.067 mm2   cts-groute-after-rtl.rst
2026-12-23  ff7f612  clock tree  -1.11    -41.99      +0.018                  2.084 mm2   groute-channels.rst
2026-12-23  ff7f612  global rte  -2.95    -1251.82    -0.79   0               2.084 mm2   groute-channels.rst
2026-12-23  7274ccd  sign-off    -2.705                                 904   2.105 mm2   signoff-first.rst
2026-12-23  e73de41  sign-off    -2.124                                                   signoff-bcfe5.rst
                     (partial)
2026-12-23  bc47aa7  placement   -0.439   -3.284                              1.813 mm2   signoff-clean.rst
2026-12-23  bc47aa7  clock tree  -0.740   -28.414     +0.011                              signoff-clean.rst
2026-12-23  bc47aa7  global rte  -1.892   -903.463    -0.203  0                           signoff-clean.rst
2026-12-23  bc47aa7  sign-off    -2.833   -558        -0.041            0     2.103 mm2   signoff-clean.rst
2026-12-23  3def089  global rte                               69                          groute-fixes.rst
2026-12-23  9911466  global rte  -1.712   -585.064    -0.081  0                           groute-fixes.rst
2026-12-23  0ab5727  global rte  -1.288   -482.760    -0.315  0                           groute-fixes.rst
2026-12-23  0ab5727  ECO         -0.919   -170.123    -0.336                              signoff-0ab5727.rst
2026-12-23  0ab5727  sign-off    -0.957   -171.6      -0.022                              signoff-0ab5727.rst
                     (partial)
2026-12-23  e2f4af8  clock tree  -0.446   -18.778     -0.042                              handoff-abstract.rst
2026-12-24  6b8eb92  synthesis                                                1.52 mm2    closure-1.rst
2026-12-24  6b8eb92  placement   +0.103   0                                               closure-1.rst
2026-12-24  6b8eb92  clock tree  -0.448   -2.400      +0.081                              closure-1.rst
2026-12-24  48b4c8f  placement   +0.154   0                                               closure-1.rst
2026-12-24  48b4c8f  clock tree  -0.035   -0.049      +0.085                              closure-1.rst
2026-12-24  48b4c8f  global rte                               422                         closure-1.rst
2026-12-24  cde6438  placement   +0.102   0                                               closure-1.rst
2026-12-24  cde6438  clock tree  +0.061   0           +0.049                              closure-1.rst
2026-12-24  68c4434  global rte  -0.279   -3.652      -0.871  0                           closure-1.rst
2026-12-24  d0b8665  global rte  -0.267   -0.677      -0.185  0                           closure-1.rst
                     (6 thr.)
2026-12-24  68c4434  ECO         -0.432   -12.751     -0.566                              closure-1.rst
2026-12-24  68c4434  sign-off    -0.615   -68.44      passes            0     2.256 mm2   closure-1.rst
                     (partial)
2026-12-24  da36f40  sign-off    -0.677   -7.866      passes                              closure-1.rst
                     (partial)
2026-12-24  7d11842  clock tree  +0.035   0           +0.081                              closure-2.rst
                     (6 thr.)
2026-12-24  7d11842  global rte  -0.285   -3.283      -0.333  0                           closure-2.rst
2026-12-24  7d11842  ECO         -0.896   -211.818    -0.145                              closure-2.rst
2026-12-24  7d11842  sign-off    -0.596   -8.596      passes                              closure-2.rst
                     (partial)
2026-12-24  839f7ef  ECO         -0.896   -211.818    -0.145                              closure-2.rst
                     (6 thr.)
2026-12-24  839f7ef  sign-off    -0.306   -2.403      passes                              closure-2.rst
                     (partial)
2026-12-24  86a8edc  placement   +0.108   0                                               release-1.0.rst
2026-12-24  86a8edc  clock tree  +0.041   0           +0.075                              release-1.0.rst
2026-12-24  86a8edc  global rte  -0.111   -0.503      -0.052  0                           release-1.0.rst
2026-12-24  86a8edc  ECO         -0.831   -74.727     -0.025                              release-1.0.rst
2026-12-24  86a8edc  sign-off    -0.379   -2.39       passes            0     2.259 mm2   release-1.0.rst
2026-12-24  b4aabb0  ECO repair  -0.357   -3.106      +0.043                              closure-3.rst
                     (ECO STA)
2026-12-24  b6bd4c3  sign-off    +0.108   0           +0.064                              closure-3.rst
                     (partial)
2026-12-24  d5cb782  sign-off    +0.104   0           +0.066                              closure-3.rst
                     (partial)
2026-12-24  69997fb  placement   +0.108   0                                               release-1.1.rst
2026-12-24  69997fb  clock tree  -0.018   -0.018      +0.075                              release-1.1.rst
2026-12-24  69997fb  global rte  -0.092   -0.596      -0.058  0                           release-1.1.rst
2026-12-24  69997fb  detail rte  -0.993   -85.388     -0.181            0                 release-1.1.rst
2026-12-24  69997fb  ECO repair  -0.163   -3.926      +0.077                              release-1.1.rst
                     (routed)
2026-12-24  69997fb  ECO skew    +0.137   0           +0.100                              release-1.1.rst
                     (ECO STA)
2026-12-24  69997fb  sign-off    passes   0           passes            not               release-1.1.rst
                                                                        done
2026-12-25  74b1e2f  ECO repair  +0.152   0           +0.100                              closure-4.rst
                     (trial)
2026-12-25  74b1e2f  ECO skew    +0.095   0           +0.100                              closure-4.rst
                     (trial)
2026-12-25  74b1e2f  sign-off    passes   0           passes            not               closure-4.rst
                     (trial)                                            done
2026-12-25  74b1e2f  ECO skew    +0.095   0           +0.100                              release-1.2.rst
                     (clean)
2026-12-25  74b1e2f  sign-off    passes   0           passes            not               release-1.2.rst
                     (clean)                                            done
2026-12-25  531f197  placement   +0.108   0                                               release-1.2.rst
2026-12-25  531f197  clock tree  -0.018   -0.018      +0.075                              release-1.2.rst
2026-12-25  531f197  global rte  -0.092   -0.596      -0.058  0                           release-1.2.rst
2026-12-25  531f197  detail rte  -0.993   -85.388     -0.181            0                 release-1.2.rst
2026-12-25  531f197  ECO repair  -0.192   -4.100      +0.039                              release-1.2.rst
                     (routed)
2026-12-25  531f197  ECO skew    +0.095   0           +0.100                              release-1.2.rst
                     (ECO STA)
2026-12-25  531f197  sign-off    passes   0           passes            time              release-1.2.rst
                                                                        out
2026-12-25  5beb6c4  sign-off    passes   0           passes            0     2.272 mm2   release-1.3.rst
2026-12-26  4107c0f  ECO 1       +0.042   0           +0.091            0     2.272 mm2   eco-1.rst
                     (routed,
                     own STA)
2026-12-26  8359dfb  sign-off    passes   0           passes            0     2.272 mm2   eco-1.rst
                     (ECO 1)
2026-12-27  828e89b  ECO 2       +0.042   0           +0.091            0     2.272 mm2   release-1.5.rst
                     (routed,
                     own STA)
2026-12-27  828e89b  global pl.  -0.138   -0.985                                             release-1.5.rst
                     (new run)
2026-12-27  035276d  placement   +0.031   0                                                   release-1.5.rst
                     (new run)
2026-12-27  035276d  clock tree  -0.471   -7.050      +0.080                                  release-1.5.rst
                     (new run)
2026-12-27  238d5e0  global rte  -2.319   -616.999    -0.992                                  release-1.5.rst
                     (new run,
                     stopped)
2026-12-27  a1398b5  ECO 2       +0.042   0           +0.091            0     2.272 mm2   release-1.5.rst
                     (renames,
                     own STA)
2026-12-27  a1398b5  sign-off    passes   0           passes            0     2.272 mm2   release-1.5.rst
                     (ECO 2)
2026-12-27  7c76752  ECO 3       +0.042   0           +0.091            0     2.272 mm2   release-1.6.rst
                     (routed,
                     own STA)
2026-12-27  3bb9d2b  sign-off    passes   0           passes            0     2.272 mm2   release-1.6.rst
                     (ECO 3,
                     clean)
2026-12-28  20e3390  sign-off    passes   0           passes                              signoff-20e3390.rst
                     (ECO 3,
                     empty
                     build,
                     stopped)
2026-12-29  9d5f843  sign-off    +0.042   0           +0.091            0     2.272 mm2   signoff-9d5f843.rst
                     (ECO 3,
                     clean
                     checkout,
                     20e3390's
                     build)
==========  =======  ==========  =======  ==========  ======  ========  ====  ==========  ===================
