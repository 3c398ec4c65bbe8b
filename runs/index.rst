Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty,
func mode unless noted. Area is standard-cell area without macros. A dash means
that the stage did not produce the figure.

==== ============== ========= ======== ======== ======== ========= ===== =========== ======= ===============================
Run  Stage reached  Commit    WNS (ns) TNS (ns) Hold     Overflow  DRC   Area (um2)  Util.   Record
==== ============== ========= ======== ======== ======== ========= ===== =========== ======= ===============================
01   synthesis      2d01328   -        -        -        -         -     397,079     -       01_first_synthesis.rst
02   placement      bae4527   +0.24    0.00     -        -         -     486,189     49.20%  02_first_placement.rst
03   clock tree     bae4527   +0.26    0.00     -0.02    -         -     535,818     50.82%  02_first_placement.rst
04   placement,     000447a   +0.45    0.00     -        -         -     -           -       03_scan_chains.rst
     scan stitched
05   final          000447a   +0.282   0.00     -0.299   0         0     517,124     50.2%   04_first_route.rst
06   clock tree,    7ae0155   -        -        -        -         -     514,729     50.13%  05_closure.rst
     level balance
07   final          7de3e8e   +0.182   0.00     -0.233   0         0     530,277     50.64%  05_closure.rst
08   ECO            469de91   met      0.00     met      0         8,524 -           -       05_closure.rst
09   ECO, signed    f338c15   +0.184   0.00     +0.030   0         0     532,866     50.72%  05_closure.rst
10   ECO, clean     03175f8   +0.078   0.00     +0.026   0         -     527,914     50.56%  06_clean_rebuild.rst
     rebuild
11   ECO, clean     38b3680   +0.114   0.00     -0.019   0         0     530,237     50.64%  06_clean_rebuild.rst
     rebuild
12   ECO, signed    07f1fba   +0.115   0.00     +0.014   0         0     530,364     50.64%  06_clean_rebuild.rst
     on run 11
13   release,       57bfed5   +0.115   0.00     +0.014   0         0     530,364     50.64%  08_release.rst
     signed off
14   Liberty ECO,   f098895   -0.012   -0.012   +0.032   0         0     -           -       10_liberty_eco.rst
     50 ps margin
15   Liberty ECO,   f098895   +0.061   0.00     +0.026   0         0     530,937     50.66%  10_liberty_eco.rst
     signed off
16   release 1.1,   edefdd2   +0.061   0.00     +0.026   0         0     530,937     50.66%  10_liberty_eco.rst
     signed off
17   function ECO   37bffae   -1.575   -        +0.037   0         0     -           -       11_function_eco.rst
     (trial 3)
18   function ECO   05ca12a   -2.551   -        +0.031   0         0     -           -       11_function_eco.rst
     (trial 4)
19   function ECO   d834c7a   -0.146   -        +0.023   0         0     -           -       11_function_eco.rst
     (trial 7)
20   function ECO   cc45ce2   -        -        +0.023   0         0     -           -       11_function_eco.rst
     (trial 8)
21   function ECO   ab32844   -0.251   -        +0.023   0         0     -           -       11_function_eco.rst
     (trial 9)
22   function ECO   6803ab4   -0.048   -        +0.023   0         0     -           -       11_function_eco.rst
     (trial 10)
23   function ECO   26be81f   -0.049   -        +0.023   0         0     -           -       11_function_eco.rst
     (fresh clone)
24   function ECO   b48bc42   -        -        -        0         -     -           -       11_function_eco.rst
     (DRT-1010)
25   function ECO   d315ef8   -        -        -        0         -     -           -       11_function_eco.rst
     (open nets)
26   fresh clone    b48bc42   -        -        -        0         -     -           -       11_function_eco.rst
     to 1.2 stage
27   function ECO,  93f01e7   +0.091   0.00     +0.041   0         0     535,992     50.83%  11_function_eco.rst
     signed off
28   mended ECO,    4f8ba12   -0.018   -        -0.006   0         -     -           -       12_function_mends.rst
     stopped
29   mended ECO,    73f9fe4   -0.676   -        -0.003   0         0     -           -       12_function_mends.rst
     aborted
30   mended ECO,    73f9fe4   -0.676   -        -0.003   0         0     -           -       12_function_mends.rst
     no closing
31   mended ECO,    81179bb   +0.011   -        +0.051   0         0     -           -       12_function_mends.rst
     trial, 6 thr.
32   mended ECO,    e188aa3   +0.066   0.00     +0.052   0         1     -           -       12_function_mends.rst
     sign-off fails
33   mended ECO,    e2fb4b8   +0.078   0.00     +0.052   0         0     540,593     -       12_function_mends.rst
     signed 0.1.4
34   mended ECO,    1e278b5   +0.001   0.00     +0.050   0         0     540,570     50.98%  12_function_mends.rst
     signed off
35   TAP reset      e9b4ba1   -0.330   -        +0.051   0         -     -           -       13_tap_reset.rst
     mend, 4 rounds
36   margin 1 ns,   f304bd5   -        -        -        -         -     -           -       13_tap_reset.rst
     DPL-0004
37   margin 1 ns,   1c14f2d   -1.905   -        -        -         -     -           -       13_tap_reset.rst
     stopped
38   TAP reset      b76232a   +0.006   0.00     +0.051   0         0     541,183     51.00%  13_tap_reset.rst
     mend, signed
39   release 1.2,   c08fe51   +0.006   0.00     +0.051   0         0     541,183     51.00%  13_tap_reset.rst
     fresh clone
40   word reset,    4330e9f   -0.118   -        +0.052   0         -     -           -       14_tap_word.rst
     8 rounds
41   carry select   f11c19c   -2.444   -        -        -         -     -           -       14_tap_word.rst
42   speed mapping, d827dc3   -        -        -        -         -     -           -       14_tap_word.rst
     RSZ-3017
43   speed mapping, ece7780   -0.292   -        +0.052   0         -     -           -       14_tap_word.rst
     8 rounds
44   word ECO,      3d1753f   +0.010   0.00     +0.050   0         0     541,201     51.00%  14_tap_word.rst
     signed off
45   release 1.2,   3d1753f   +0.010   0.00     +0.050   0         0     541,201     51.00%  14_tap_word.rst
     fresh clone
46   release 1.2,   dc87d7f   +0.010   0.00     +0.050   0         0     541,201     51.00%  14_tap_word.rst
     fresh clone
47   macro diodes,  175b5b9   +0.011   0.00     +0.024   0         0     555,811     51.47%  15_macro_diodes.rst
     signed off
==== ============== ========= ======== ======== ======== ========= ===== =========== ======= ===============================

Run 05 slack is from separate func timing runs with extracted parasitics,
one corner a session; its DRC column is the router's violation count. From
run 07 on, slack is the worst of every mode and corner in the sign-off
command's timing check, and the DRC column of run 08 counts the Metal2
min-area markers of its routing check (its DRC deck was not run). Run 06 was
stopped after the tree, because level balancing widened the core_clk spread
to 1.48 ns.
Run 01 area is the synthesized cell area without ABC buffers at ENGINES = 1.
Run 02 timing is with ideal clocks. Run 03 is a trial tree on the same
placement, with the constraints read again against the built tree (clock
propagated) and one repair pass.
Run 10 slack is with the constraints of commit 7f0c563, which bound one chain
step that the sign-off of 03175f8 timed at -5.67 ns; its DRC deck was not run
to the end. Runs 10 and 11 each come from one ``make signoff`` in an empty
build folder. Run 12 is the ECO stage of 07f1fba on run 11's routed database,
finished to GDS and signed off. Run 13 is one ``make signoff`` of commit
57bfed5 from an empty build folder, release 1.0: sign-off passed with the
record check comparing, and it reproduced run 12's figures.
Runs 14 to 16 are release 1.1, the Liberty ECO on the release 1.0 database.
Their slack is at the kit's standard-cell Liberty 0.1.4, the worst of every
mode and corner. Run 14 is the ECO stage with a 50 ps setup margin (the
script of f098895 with that one figure changed), judged by the ECO's own
extraction and by a sign-off run stopped in its DRC check. Run 15 is the
stage of f098895 on run 13's database, signed off in both configurations.
Run 16 is one ``make signoff`` of commit edefdd2 from an empty build folder,
release 1.1.

Runs 17 and 18 are trials of the release 1.2 stage (make eco-function) on
the release 1.1 database of run 16, judged by the stage's own extraction;
neither met setup on the new counters, so neither went to sign-off. Run 17
is the stage of 37bffae with the repair of 986e0d8 (placement estimates for
every net, cells of 1.1 held). Run 18 is the stage of 05ca12a without its
global placement step. Runs 19 to 21 are the stage with the new counter
bits started in columns, jumpers before routing and, from run 20 on,
closing rounds on the extraction of each route. Run 19 also had one slew
miss (the 2P macro's A_ADDR[0]). Run 20's stage check passed at +0.072 ns,
but two swapped gates kept their old wires, and the timing check after the
stage stopped on drivers without parasitics, so it has no valid slack. Run 23 is a fresh clone of 26be81f taken through 1.0 and 1.1 into the
1.2 stage, which stopped on its own check as run 22 did. Trials 11 and 12,
which kept the wires of 1.1, stopped with a heap error before routing and
have no row. Runs 24 and 25 stopped in detailed routing, on DRT-1010 and on open
nets, and run 26 is a fresh clone whose 1.2 stage stopped as run 24 did.
Run 27 is the stage that writes back the wires of 1.1, signed off in both
configurations with ``--record``; its slack is that of sign-off at 0.1.4.
Runs 28 and 29 are the 1.2 stage on the mended patch (runs/12), on the
release 1.1 database of this record's rebuild. Their slack is the stage's
own at 0.1.4: run 28's after its third closing round, before that round's
route was judged, and run 29's on its first route, before it aborted.
Runs 32 to 34 are the stage on the mended patch at 8 threads, and their
slack is that of the sign-off at 0.1.4 (run 34 at 0.1.3: +0.299 ns setup,
+0.075 ns hold). Run 32's sign-off failed on a tck clock buffer over the
fanout limit and one M2.b marker; run 33's passed, but a lockup latch stood
21.0 um from its flip-flop; run 34 was the 1.2 database until run 38.
Runs 35 to 38 are the stage on the patch with the TAP reset mend, at 8
threads. Runs 35 to 37 give the stage's own slack at 0.1.4 (run 35 after
its last route, run 37 after its first), and run 38 that of its sign-off at
0.1.4; run 38 is release 1.2. Run 39 is one ``make signoff`` of commit
c08fe51 from an empty build folder, which rebuilt run 38's netlist and DEF
byte for byte and signed them off again at both revisions. Runs 40 to 43 are
the 1.2 stage with the mended request word in its synthesis, at 8 threads,
with the stage's own slack at 0.1.4 (run 41 after its first route, when it
was stopped). Run 44 is run 38's stage followed by the request word's ECO
on its routed database, release 1.2, with the slack of its sign-off at
0.1.4; runs 45 and 46 are each one ``make signoff`` of it from an empty
build folder, at the commits that first built it and that first held its
recorded figures. Run 47 is run 44 followed by the two macro diode stages,
built from an empty build folder at 8 threads, with the slack of its
sign-off at 0.1.4.
