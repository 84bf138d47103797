Runs
====

Each row is one flow run on a clean build of the commit named. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 250 ps setup uncertainty, in mode ``func``
unless stated. A dash means the stage that gives the figure was not reached.

========== ======= =========== ========= ======== ========== ======== ===== =====================
run        commit  stage       WNS (ns)  TNS (ns) hold (ns)  overflow DRC   area
========== ======= =========== ========= ======== ========== ======== ===== =====================
synth-6    e078cfa synthesis   -         -        -          -        -     46,944 logic cells
synth-4    e078cfa synthesis   -         -        -          -        -     35,092 logic cells
place-1    e078cfa placement   +0.083    0.000    -0.776     -        -     1,290,885 um2, 51%
place-2    8bb8610 placement   +0.046    0.000    -0.724     -        -     1,366,489 um2, 53.9%
cts-1      8bb8610 clock tree  +0.054    0.000    +0.117     -        -     673 hold cells
cts-2      145dc8b clock tree  +0.025    0.000    +0.121     -        -     stitched chains
route-1    f538b38 signoff     -6.671    -450.5   -0.816     0        open  1,408,059 um2, 56%
route-2    963db84 routing     -4.350    -114.9   -0.200     0        -     1,435,673 um2, 57%
cts-3      93059b1 clock tree  +0.189    0.000    +0.094     -        -     skew 0.399 ns
route-3    93059b1 routing     -2.854    -94.2    -0.156     0        -     1,439,878 um2, 57%
eco-3      703c153 eco         -0.292    -2.5     -0.075     0        23    1,444,356 um2, 57%
eco-4      690c785 eco         -0.320    -3.1     -0.196     0        23    1,444,356 um2, 57%
cts-4      c75ec0c clock tree  +0.189    0.000    +0.094     -        -     skew 0.444 ns
route-4    c75ec0c routing     -5.004    -141.5   -0.360     0        -     1,439,407 um2, 57%
eco-5      c979de5 eco         +0.213    0.000    -0.150     0        0     1,444,494 um2, 57%
eco-6      6cbdf7d eco         +0.111    0.000    +0.041     0        0     1,445,869 um2, 57%
eco-7      4634514 eco         +0.111    0.000    +0.041     0        0     1,445,898 um2, 57%
release-1  1d19054 signoff     +0.111    0.000    +0.041     0        0     1,445,898 um2, 57%
release-2  261b3a0 signoff     +0.111    0.000    +0.041     0        0     1,445,898 um2, 57%
cts-5      4589508 clock tree  +0.187    0.000    +0.099     -        -     799 hold cells, 56%
route-5    4589508 routing     -3.668    -237.2   -0.232     0        -     1,431,777 um2, 57%
eco-8      4589508 eco round 1 -2.154    -327.7   +0.110     0        -     stopped in round 2
release-3  aaa37f0 eco         -0.079    -0.079   +0.050     0        -     stopped before sign-off
1.0        77368ff signoff     +0.111    0.000    +0.041     0        0     1,445,898 um2, 57%
cts-6      01c312e clock tree  +0.032    0.000    +0.097     -        -     797 hold cells
route-6    01c312e routing     -1.372    -12.8    -0.062      0        0     1,441,615 um2, 57%
eco-9      01c312e eco         +0.136    0.000    +0.046     0        0     1,446,205 um2, 57%
cts-7      7682566 clock tree  +0.062    0.000    +0.121     -        -     519 hold cells, skew miss
cts-8      6ed255d clock tree  +0.667    0.000    +0.100     -        -     484 hold cells
route-7    6ed255d routing     -0.094    -0.110   -0.067     0        0     1,437,670 um2, 57%
eco-10     6ed255d eco         +0.239    0.000    +0.047     0        0     1,439,044 um2, 57%
release-4  6ed255d signoff     +0.239    0.000    +0.042     0        0     fanout and record failed
release-5  d76e676 signoff     +0.290    0.000    +0.049     0        0     port skew and record failed
cts-9      e5aa436 clock tree  +0.667    0.000    +0.100     -        -     466 hold cells
route-8    e5aa436 routing     -0.296    -0.296   +0.001     0        0     1,436,901 um2, 57%
eco-11     e5aa436 eco         +0.109    0.000    +0.054     0        0     1,438,135 um2, 57%
whole-1    e5aa436 signoff     +0.109    0.000    +0.040     0        0     extra DRC rules, no marker
release-6  67e4784 signoff     +0.109    0.000    +0.040     0        0     SIGNOFF PASS, release 1.1
place-3    6c0d800 placement   +0.898    0.000    -0.720     -        -     1,383,567 um2, 55%, spares
cts-10     6c0d800 clock tree  +0.661    0.000    +0.100     -        -     504 hold cells
route-9    6c0d800 routing     -0.430    -0.688   +0.036     0        0     1,448,034 um2, 57%
eco-12     6c0d800 eco         +0.146    0.000    +0.052     0        0     1,449,522 um2, 57%
trial-1    6c0d800 signoff     +0.146    0.000    +0.038     0        -     grid and IR failed
place-4    2663d44 placement   +0.898    0.000    -0.720     -        -     1,383,567 um2, 55%
cts-11     2663d44 clock tree  +0.661    0.000    +0.100     -        -     skew 0.558 ns
route-10   2663d44 routing     -0.432    -0.692   +0.036     0        0     1,448,050 um2, 57%
eco-13     2663d44 eco         +0.097    0.000    +0.054     0        0     1,449,500 um2, 57%
record-1   2663d44 signoff     +0.097    0.000    +0.039     0        -     record renewed, decks not run
whole-2    2663d44 signoff     +0.097    0.000    +0.039     0        0     extra DRC pass, equiv failed
equiv-1    2663d44 signoff     -         -        -          -        -     equiv alone, 6 of 6
release-7  2663d44 signoff     +0.097    0.000    +0.039     0        0     record failed, all else passed
release-8  b8ea112 signoff     +0.097    0.000    +0.039     0        0     SIGNOFF PASS, release 1.2
eco1-a     -       eco1        -5.412    -97.070  -          -        0     ECO route passed, setup missed
eco1-b     -       eco1        -2.013    -28.910  +0.039     -        1     a short at a spare's pin
eco1-c     -       eco1        -1.821    -26.510  +0.039     -        1     cut spacing at the branch pin
eco1-d     2052837 eco1        -1.664    -25.930  +0.039     -        0     frozen 15 of 15, setup missed
eco1-e     62e6ac5 eco1        -1.335    -1.597   +0.039     -        0     4 endpoints miss
eco1-f     -       eco1-map    -         -        -          -        -     197 gates, stopped
synth-7    4c12a2c synthesis   -         -        -          -        -     47,701 cells
place-5    4c12a2c placement   +0.977    0.000    -0.720     -        -     die 2,369.1 x 2,237.4 um
cts-12     4c12a2c clock tree  +0.822    0.000    +0.107     -        -     500 hold cells, skew 0.551 ns
route-11   4c12a2c routing     -0.046    -0.054   -0.065     0        0     1,505,966 um2, 57%
eco-14     4c12a2c eco         +0.120    0.000    +0.055     0        0     die over the limit, skew 0.813
record-2   0dd68aa signoff     -         -        -          -        -     stopped, equiv failed under load
synth-8    1aea372 synthesis   -         -        -          -        -     47,701 cells
place-6    1aea372 placement   +0.834    0.000    -0.721     -        -     1,436,048 um2, 57%
cts-13     1aea372 clock tree  +0.689    0.000    +0.097     -        -     523 hold cells, skew 0.516 ns
route-12   1aea372 routing     +0.154    0.000    -0.028     0        0     1,508,299 um2, 60%
eco-15     1aea372 eco         +0.204    0.000    +0.054     0        0     1,509,709 um2, 60%, skew 0.832
record-3   1aea372 signoff     +0.204    0.000    +0.044     -        -     793,530 um2 of cells, electrical failed
release-9  5ede975 synthesis   -         -        -          -        -     cut by the machine's restart
release-10 5ede975 signoff     +0.211    0.000    +0.032     0        0     SIGNOFF PASS, skew 0.821 ns
skew-1     61d8e61 sram clock  +0.307    0.000    +0.035     -        0     1,511,210 um2, 60%, skew 0.476 ns
skew-2     78a96ff signoff     +0.307    0.000    +0.057     -        0     skew-1 finished, 9 checks passed
fold-1     7c918e2 sram clock  +0.307    0.000    +0.035     -        0     skew-1's database, byte for byte
release-11 7c918e2 routing     -         -        -          -        -     cut for lock_frame
release-12 5259373 routing     +0.244    0.000    -0.052     0        1     1,507,240 um2, 59%, cut in the eco
mend-1     5259373 routing     -         -        -          -        1     release-12's short nets routed again
mend-2     5259373 routing     -         -        -          -        1     net12803 alone routed again
grt-1      5259373 global rt.  -         -        -          0        -     TopMetal1 at 0.5, 4,159,663 um
place-7    a0bc757 placement   -         -        -          -        -     die 2,369.8 x 2,234.0 um, 52.90%
ci-7       6e7b1b3 placement   -         -        -          -        -     spare reach 267.3 um, CI failed
release-13 c7d369c routing     -         -        -          -        -     cut for ci-7
place-8    b15f5ef placement   +0.464    0.000    -0.721     -        -     1,431,860 um2, 55%, reach 232.1
cts-14     b15f5ef clock tree  +0.645    0.000    +0.097     -        -     481 hold cells, skew 0.537 ns
route-13   b15f5ef routing     +0.029    0.000    +0.026     0        0     1,500,465 um2, 57%
eco-16     b15f5ef eco         +0.228    0.000    +0.054     0        0     1,502,161 um2, 57%
sram-1     b15f5ef sram clock  +0.189    0.000    -0.093     -        0     60 chain buffers, hold missed
sram-2     c1dc1d5 sram clock  +0.179    0.000    +0.022     -        0     1,509,439 um2, 58%, skew 0.566
record-4   c1dc1d5 signoff     +0.179    0.000    +0.032     -        -     record renewed, 53.72 mW
check-1    5ced0eb signoff     +0.179    0.000    +0.032     -        -     electrical failed, stopped
sram-3     881a14f sram clock  -         -        -          -        -     stopped
sram-4     da16c83 sram clock  +0.195    0.000    -0.197     -        0     hold missed
sram-5     532a693 sram clock  +0.179    0.000    +0.022     -        0     sram-2 again
inputs-1   e49443d sram inputs +0.196    0.000    -0.047     -        0     hold missed
inputs-2   804997b sram inputs +0.466    0.000    -0.014     -        0     hold missed
release-14 f73cae9 signoff     +0.179    0.000    +0.032     0        2     SIGNOFF FAIL: equiv, drc, electrical
equiv-2    08f5987 signoff     -         -        -          -        -     equiv alone on release-14: passed
equiv-3    08f5987 signoff     -         -        -          -        -     the same, scan_in rewired: passed
spares-1   08f5987 spares      -         -        -          -        -     47 clusters from 1.5%
spares-2   a3a0f4a spares      -         -        -          -        -     40 clusters from 1.25%, reach 239
eco-17     60976cd eco         +0.450    0.000    +0.062     -        0     113 SRAM input buffers
sram-6     0bc0b99 sram clock  +0.231    0.000    -0.002     -        0     36 chain buffers, hold missed
sram-7     c25f4fc sram clock  -         -        -          -        -     third hold round: DRT-1010
fill-1     594117b gds         -         -        -          -        -     no density marker
ci-11      594117b ci          -         -        -          -        -     passed, reach 216.0
place-9    60976cd placement   +0.464    0.000    -0.721     -        -     1,432,171 um2, 55%, reach 216.0
cts-15     60976cd clock tree  +0.643    0.000    +0.097     -        -     490 hold cells
route-14   60976cd routing     +0.186    0.000    -0.061     0        0     1,504,237 um2, 57%
eco-18     60976cd eco         +0.294    0.000    +0.055     0        0     1,506,975 um2, 57%
sram-9     c25f4fc sram clock  +0.248    0.000    +0.044     -        0     written after an extraction
record-5   594117b signoff     +0.248    0.000    -          -        9668  routing failed, not kept
sta-1      594117b extraction  +0.248    0.000    +0.044     -        -     sram-9 in a session of its own
sram-8     7ccc0bc sram clock  +0.248    0.000    +0.048     -        -     last session on sram-9's holds
routing-1  7ccc0bc signoff     -         -        -          -        0     routing alone on sram-8
sram-10    7ccc0bc sram clock  +0.248    0.000    +0.041     -        0     1,509,646 um2, 58%, 29 buffers
record-6   7ccc0bc signoff     +0.248    0.000    +0.037     -        0     record renewed, 53.89 mW
release-15 fc1229c signoff     +0.248    0.000    +0.037     0        0     SIGNOFF PASS
ci-13      1f432a1 ci          -         -        -          -        -     passed
release-16 1f432a1 signoff     +0.248    0.000    +0.037     0        0     SIGNOFF PASS, release-15's database
ci-14      7066573 ci          -         -        -          -        -     passed
========== ======= =========== ========= ======== ========== ======== ===== =====================

Records: ``sizing.rst`` (synth-6 and synth-4, the lane count), ``placement.rst``
(place-1, place-2, cts-1), ``route.rst`` and ``signoff_full.rst`` (route-1 and the
first full sign-off run, whose DRC extra rules never finished, so the DRC column says
open), ``route_closure.rst`` (route-2, with repair after global routing, timed by the
route stage's own sessions and not by signoff) and ``grid.rst`` (the supply pads, the
grid change and the electromigration check), ``route3.rst`` (cts-3 and route-3: the
global-route derating, the clock leaves, the lane bands that were not taken, and the eco
stage, and eco-4, whose eco routes the clock trunk nets whole), ``route4.rst`` (the grid
fix, cts-4, route-4, and eco-5 to eco-7 with their whole sign-off runs) and ``mutants.rst`` (the mutant
survivors) and ``release1.rst`` (release-1, the clean rebuild of every result, the hold cell count,
the extra DRC rules and release-2), ``handoff.rst`` (release-2's hand-off reports) and
``hold_cells.rst`` (the hold cells of release-2 by class and stage, and the trial of
cts-5, route-5 and eco-8) and ``release10.rst`` (release-3, stopped, and release 1.0,
the release run), and ``release11.rst`` (cts-6 to cts-9, route-6 to route-8, eco-9 to eco-11,
release-4 to release-6 and whole-1: the routing correlation, the fitted wire values and the delay
cells by cause), ``release12.rst`` (place-3 to release-8: the spare clusters, their supply pins
and the record) and ``eco1.rst`` (ECO 1: eco1-a to eco1-c and eco1-f ran on working states of the scripts, each described there), and ``release13.rst`` (bench-1, fn1, fn2 and synth-7 onwards: the RTL mends, the die limit, the clock figures of the final database, the release run, the SRAM clock trial, the runs added to the bench and the release runs cut after it), and ``release14.rst`` (tbrun-7 onwards: lane 0's step clear, the die at 53%, TopMetal1's capacity in the global route, the spare clusters' reach, the SRAM clock stage's second hold repair and the release run), and ``release15.rst`` (equiv-2 onwards: the equivalence check alone, the SRAM input buffers, the SRAM clock chains' target and sessions, the spare reach over the rows, the gap fill and release 1.4's second release run), and ``release16.rst`` (bench-2 onwards: the write-back assertion's mend, its bench run and release 1.4's third release run). The clock tree rows from cts-6 on give the flow mode's own figures, and the eco
rows the worst of the four modes' eco sessions, at either corner for hold. The hold figures of eco-3 to eco-7 are sign-off's, over every mode
and corner. route-1's hold figure is scan mode's in
sign-off; route-2's is the worst of func, scan and bist at the slow corner. route-2
ran on the flow of commit 963db84 with the route and finish stages that the commit
after it holds. place-1 has no scan replacement. The placed hold figures come
before hold repair, which waits for the SRAM clock taps of the clock tree. Timing
before routing uses placement parasitics. ``place.rpt.txt`` holds the placed timing
per mode and the floorplan check's figures of place-2.
