Runs of the glt flow
====================

The glt block is built by ``make`` from synthesis to GDS and hand-off views,
at 8 threads, in ``build/glt``, with B0 in ``build/glt_b0``, C0 in
``build/glt_c0``, D0 in ``build/glt_d0``, D1 in ``build/glt_d1``, E0 in
``build/glt_e0`` and F0 in ``build/glt_f0``, and the base netlist of C0 and
D0 in ``build/glt_base``. This folder keeps a record of each run that
decided something about the flow, and ``signoff.csv``, which ``signoff run
--record`` writes. Its rows of A0, B0, E0 and F0 hold the figures of run
"reset mend sign-off", and those of C0, D0 and D1 the figures of run "core
start ECO sign-off".

1 Netlists
----------

The RTL changed while the layout was closed, so two synthesized netlists were
laid out for A0, and B0 to D0 lay out netlist B, which is also the base
netlist that C0 and D0 are laid out from since run "core start ECO
layouts". E0 is synthesized at 800 ps, first from D1's patched RTL and
then from its own, and once more with the clock gates of trial 2 on its
own. F0 is synthesized from E0's RTL at 888.8 ps, and then from its own
RTL with the ring gates. The mend of the register handshake in a core
reset gave every revision a new netlist, and C0 and D0 then went back to
netlist B with the reset term added by ECO. The netlists are named below with their cell count as synthesis
reported it.

=========  ===========  ===========  ==============================================
Netlist    Cells        Registers    Runs
=========  ===========  ===========  ==============================================
A          48,676       13,765       trial synthesis to first sign-off
B          50,304       13,765       second route, second sign-off, core start ECO
C          49,901       13,766       E0 trial 1, D1's RTL at 800 ps
D          48,780       13,772       E0 layout 1, its sign-offs and E0 trial 3
E          47,709       13,772       E0 trials 2 and 4, gated output heads
F          49,272       13,772       F0 trials 1 to 5, power runs and sign-off
G          46,866       13,772       F0 closure layouts 1 and 2 and sign-off
H          50,449       13,765       A0 to D0 of the reset mend
I          48,882       13,772       E0 of the reset mend
J          46,945       13,772       F0 of the reset mend
=========  ===========  ===========  ==============================================

2 Table of runs
---------------

Each run is listed below with the last stage it reached. Slacks are in ps at
the slow corner for setup and at the fast corner for hold, by the router's
own timing unless marked as sign-off's. Overflow counts the global-route
edges over their adjusted capacity. Area is that of the cells and SRAMs in
um2, against a core of 45,271 um2 for netlist A and 45,417 um2 for netlist B.

======================  =======  ==============  =====  ======  ====  ========  ===  ======  ======================
Run                     Netlist  Stage reached   WNS    TNS     Hold  Overflow  DRC  Area    Record
======================  =======  ==============  =====  ======  ====  ========  ===  ======  ======================
Trial synthesis         A        placement       -56.4  -4,763  n/a   n/a       n/a  23,776  ``synth_trial.rst``
Placement checks        A        placement       n/a    n/a     n/a   n/a       n/a  23,776  ``place_checks.rst``
Clock tree              A        clock tree      +1.6   0       +6.5  n/a       n/a  23,933  ``route_first.rst``
First route             A        detailed route  +31.0  0       +8.6  19        0    24,095  ``route_first.rst``
Slack and electrical    A        sign-off        +30.3  0       +9.2  n/a       n/a  24,095  ``route_first.rst``
First full sign-off     A        sign-off        +30.3  0       +9.2  n/a       0    24,095  ``signoff_first.rst``
Global route, flat 0.3  B        global route    +14.3  0       -0.2  213       n/a  24,000  ``route_first.rst``
Global route, by layer  B        global route    +13.3  0       -6.7  69        n/a  24,000  ``route_first.rst``
Second route            B        detailed route  +24.4  0       +5.9  23        0    24,153  ``signoff_first.rst``
Netlist checks          B        sign-off        +23.5  0       +8.3  n/a       n/a  24,153  ``signoff_first.rst``
Second full sign-off    B        sign-off        +23.5  0       +8.3  n/a       0    24,153  ``signoff_second.rst``
Record renewal          B        sign-off        n/a    n/a     n/a   n/a       n/a  24,153  ``signoff_second.rst``
Third full sign-off     B        sign-off, PASS  +23.5  0       +8.3  n/a       0    24,153  ``signoff_third.rst``
B0 ECO                  B        detailed route  +24.4  0       +2.1  n/a       0    24,153  ``b0_eco.rst``
B0 full sign-off        B        sign-off, FAIL  +23.5  0       +4.4  n/a       0    24,153  ``b0_eco.rst``
B0 record and sign-off  B        sign-off, PASS  +23.5  0       +4.4  n/a       0    24,153  ``b0_eco.rst``
B0 change goal          B        sign-off goal   n/a    n/a     n/a   n/a       n/a  24,153  ``b0_change_goal.rst``
B0 margins              B        sign-off, PASS  +23.3  0       +5.1  n/a       0    24,156  ``b0_margins.rst``
Hand-off views          B        views           +19.5  0       +9.9  n/a       n/a  24,153  ``handoff_views.rst``
Cell census             B        census          n/a    n/a     n/a   n/a       n/a  24,153  ``cell_census.rst``
Closure by path class   B        timing report   +23.5  0       +8.3  n/a       n/a  24,153  ``closure.rst``
Release 1.0, A0         B        sign-off, PASS  +23.5  0       +8.3  n/a       0    24,153  ``release_1_0.rst``
Release 1.0, B0         B        sign-off, PASS  +23.3  0       +5.1  n/a       0    24,156  ``release_1_0.rst``
A0 record renewal       B        sign-off, PASS  +23.5  0       +8.3  n/a       0    24,153  ``a0_record.rst``
C0 causes               B        census          n/a    n/a     n/a   n/a       n/a  24,153  ``c0_causes.rst``
C0 attempt 1            B        clock tree      +3.3   0       +5.0  n/a       n/a  n/a     ``c0_attempts.rst``
C0 attempt 2            B        detailed route  +0.8   0       +6.3  n/a       0    n/a     ``c0_attempts.rst``
C0 attempt 3            B        detailed route  +5.1   0       +2.5  n/a       0    25,139  ``c0_attempts.rst``
C0 sign-off, attempt 3  B        sign-off, OPEN  +5.2   0       +3.4  n/a       0    25,139  ``c0_signoff.rst``
B0 and C0 margins       B        margins         n/a    n/a     n/a   n/a       n/a  25,139  ``b0_margins.rst``,
                                                                                             ``c0_signoff.rst``
C0 sign-off, first C0   B        sign-off, OPEN  +21.2  0       +0.2  n/a       0    25,251  ``c0_signoff.rst``
Release 1.1 first, A0   B        sign-off, PASS  +23.5  0       +8.3  n/a       0    24,153  ``release_1_1.rst``
Release 1.1 first, B0   B        sign-off, PASS  +23.3  0       +5.1  n/a       0    24,156  ``release_1_1.rst``
Release 1.1 first, C0   B        sign-off, FAIL  +21.2  0       +0.2  n/a       0    25,251  ``release_1_1.rst``
C0 trials 1 to 10       B        detailed route  +12.6  0       +6.8  n/a       0    n/a     ``c0_attempts.rst``
C0 sign-off, trial 8    B        sign-off, PASS  +16.3  0       +8.1  n/a       0    24,557  ``c0_signoff.rst``
C0 sign-off, trial 10   B        sign-off, PASS  +7.6   0       +6.0  n/a       0    24,420  ``c0_signoff.rst``
C0 margins, trial 10    B        margins         n/a    n/a     n/a   n/a       n/a  24,420  ``c0_attempts.rst``
Release 1.1 second, A0  B        sign-off, PASS  +23.5  0       +8.3  n/a       0    24,153  ``release_1_1.rst``
Release 1.1 second, B0  B        sign-off, PASS  +23.3  0       +5.1  n/a       0    24,156  ``release_1_1.rst``
Release 1.1 second, C0  B        sign-off, PASS  +7.6   0       +6.0  n/a       0    24,420  ``release_1_1.rst``
C0 trials 11 to 15      B        detailed route  +8.7   0       +4.9  n/a       0    n/a     ``c0_attempts.rst``
C0 sign-off, trial 13   B        sign-off, PASS  +14.0  0       +5.2  n/a       0    24,476  ``c0_signoff.rst``
C0 sign-off, fifth run  B        sign-off, PASS  +12.3  0       +6.1  n/a       0    24,505  ``c0_signoff.rst``
C0 margins              B        margins         n/a    n/a     n/a   n/a       n/a  24,505  ``c0_attempts.rst``
Release 1.1, A0         B        sign-off, PASS  +23.5  0       +8.3  n/a       0    24,153  ``release_1_1.rst``
Release 1.1, B0         B        sign-off, PASS  +23.3  0       +5.1  n/a       0    24,156  ``release_1_1.rst``
Release 1.1, C0         B        sign-off, PASS  +12.3  0       +6.1  n/a       0    24,505  ``release_1_1.rst``
D0 sign-off             B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``d0_signoff.rst``
D0 SRAM hold trace      B        timing report   n/a    n/a     n/a   n/a       n/a  24,444  ``cell_census.rst``
D1 ECO trials 1 to 4    B        ECO route       +12.6  0       +5.6  n/a       0    n/a     ``d1_eco.rst``
D1 ECO sign-off         B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``d1_eco.rst``
Release 1.2, A0         B        sign-off, PASS  +23.5  0       +8.3  n/a       0    24,153  ``release_1_2.rst``
Release 1.2, B0         B        sign-off, PASS  +23.3  0       +5.1  n/a       0    24,156  ``release_1_2.rst``
Release 1.2, C0         B        sign-off, PASS  +12.3  0       +6.1  n/a       0    24,505  ``release_1_2.rst``
Release 1.2, D0         B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``release_1_2.rst``
Release 1.2, D1         B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``release_1_2.rst``
D0 clock trace          B        timing report   n/a    n/a     n/a   n/a       n/a  24,444  ``cell_census.rst``
E0 trial 1              C        clock tree      -14.3  -3,349  +5.2  n/a       n/a  n/a     ``e0_layout.rst``
E0 layout 1             D        detailed route  +9.2   0       +5.5  0         0    n/a     ``e0_layout.rst``
E0 layout 1 sign-off    D        sign-off, FAIL  +6.5   0       +7.5  n/a       0    24,549  ``e0_layout.rst``
E0 sign-off             D        sign-off, PASS  +6.5   0       +7.5  n/a       0    24,549  ``e0_layout.rst``
Release 1.3, A0         B        sign-off, PASS  +23.5  0       +8.3  n/a       0    24,153  ``release_1_3.rst``
Release 1.3, B0         B        sign-off, PASS  +23.3  0       +5.1  n/a       0    24,156  ``release_1_3.rst``
Release 1.3, C0         B        sign-off, PASS  +12.3  0       +6.1  n/a       0    24,505  ``release_1_3.rst``
Release 1.3, D0         B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``release_1_3.rst``
Release 1.3, D1         B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``release_1_3.rst``
Release 1.3, E0         D        sign-off, PASS  +6.5   0       +7.5  n/a       0    24,549  ``release_1_3.rst``
E0 trial 2              E        clock tree      +14.1  0       +5.2  n/a       n/a  n/a     ``e0_layout.rst``
E0 trial 2 sign-off     E        sign-off, FAIL  +21.1  0       +5.7  n/a       0    24,355  ``e0_layout.rst``
E0 trial 3              D        clock tree      +7.4   0       -0.2  n/a       n/a  n/a     ``e0_layout.rst``
E0 trial 3 sign-off     D        sign-off, FAIL  +7.0   0       +7.5  n/a       0    24,519  ``e0_layout.rst``
E0 trial 4              E        clock tree      +13.8  0       +5.2  n/a       n/a  n/a     ``e0_layout.rst``
E0 trial 4 sign-off     E        sign-off, FAIL  +43.8  0       +5.6  n/a       0    24,332  ``e0_layout.rst``
F0 trial 1              F        global route    +32.7  0       -6.5  14        n/a  n/a     ``f0_layout.rst``
F0 trial 2              F        global route    +8.7   0       -4.0  18        n/a  n/a     ``f0_layout.rst``
F0 trial 3              F        detailed route  +12.8  0       +6.4  0         0    n/a     ``f0_layout.rst``
F0 trial 3 sign-off     F        sign-off, FAIL  +5.1   0       +4.7  n/a       0    24,479  ``f0_layout.rst``
F0 trial 4              F        global route    +30.6  0       -5.3  1         n/a  n/a     ``f0_layout.rst``
F0 trial 5              F        detailed route  +46.0  0       +4.9  0         0    n/a     ``f0_layout.rst``
F0 power 1              F        detailed route  +6.5   0       +4.5  0         0    n/a     ``f0_layout.rst``
F0 power 2              F        detailed route  +13.7  0       +7.0  0         0    n/a     ``f0_layout.rst``
F0 power 3              F        detailed route  +16.5  0       +5.7  0         0    n/a     ``f0_layout.rst``
F0 power 4              F        detailed route  +5.3   0       +7.0  n/a       0    n/a     ``f0_layout.rst``
F0 sign-off             F        sign-off, FAIL  +17.5  0       +3.9  n/a       0    24,428  ``f0_layout.rst``
Release 1.4, F0         F        sign-off, FAIL  +17.5  0       +3.9  n/a       0    24,428  ``release_1_4.rst``
F0 closure layout 1     G        sign-off, FAIL  +30.2  0       +4.8  n/a       0    24,145  ``f0_closure.rst``
F0 closure layout 2     G        detailed route  +20.4  0       +4.1  0         0    n/a     ``f0_closure.rst``
F0 closure sign-off     G        sign-off, PASS  +21.2  0       +3.9  n/a       0    23,989  ``f0_closure.rst``
Release 1.5, F0         G        sign-off, PASS  +21.2  0       +3.9  n/a       0    23,989  ``release_1_5.rst``
Release 1.5, E0         D        sign-off, PASS  +6.5   0       +7.5  n/a       0    24,549  ``release_1_5.rst``
Release 1.5, A0         B        sign-off, PASS  +23.5  0       +8.3  n/a       0    24,153  ``release_1_5.rst``
Release 1.5, B0         B        sign-off, PASS  +23.3  0       +5.1  n/a       0    24,156  ``release_1_5.rst``
Release 1.5, C0         B        sign-off, PASS  +12.3  0       +6.1  n/a       0    24,505  ``release_1_5.rst``
Release 1.5, D0         B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``release_1_5.rst``
Release 1.5, D1         B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``release_1_5.rst``
Release 1.4, E0         D        sign-off, PASS  +6.5   0       +7.5  n/a       0    24,549  ``release_1_4.rst``
Release 1.4, A0         B        sign-off, PASS  +23.5  0       +8.3  n/a       0    24,153  ``release_1_4.rst``
Release 1.4, B0         B        sign-off, PASS  +23.3  0       +5.1  n/a       0    24,156  ``release_1_4.rst``
Release 1.4, C0         B        sign-off, PASS  +12.3  0       +6.1  n/a       0    24,505  ``release_1_4.rst``
Release 1.4, D0         B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``release_1_4.rst``
Release 1.4, D1         B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``release_1_4.rst``
Supply drop, A0         B        power and drop  n/a    n/a     n/a   n/a       n/a  n/a     ``supply_drop.rst``
Supply drop, B0         B        power and drop  n/a    n/a     n/a   n/a       n/a  n/a     ``supply_drop.rst``
Supply drop, C0         B        power and drop  n/a    n/a     n/a   n/a       n/a  n/a     ``supply_drop.rst``
Supply drop, D0         B        power and drop  n/a    n/a     n/a   n/a       n/a  n/a     ``supply_drop.rst``
Supply drop, D1         B        power and drop  n/a    n/a     n/a   n/a       n/a  n/a     ``supply_drop.rst``
Supply drop, E0         D        power and drop  n/a    n/a     n/a   n/a       n/a  n/a     ``supply_drop.rst``
Reset mend layouts, A0  H        detailed route  -1.6   -3.9    +8.6  35        0    24,265  ``reset_mend.rst``
A0 setup margin trial   H        detailed route  +25.7  0       +9.7  35        0    24,268  ``reset_mend.rst``
E0 mend trial sign-off  I        sign-off, FAIL  +26.8  0       +3.9  n/a       0    24,430  ``reset_mend.rst``
Reset mend, A0          H        sign-off, PASS  +30.7  0       +9.4  n/a       0    24,094  ``reset_mend.rst``
Reset mend, B0          H        sign-off, PASS  +31.1  0       +4.4  n/a       0    24,094  ``reset_mend.rst``
Reset mend, C0          H        sign-off, PASS  +14.7  0       +4.9  n/a       0    24,419  ``reset_mend.rst``
Reset mend, D0          H        sign-off, FAIL  +9.4   0       +7.6  n/a       0    24,547  ``reset_mend.rst``
Reset mend, D0 again    H        sign-off, OPEN  +9.4   0       +7.6  n/a       0    24,547  ``reset_mend.rst``
D0 power trial          H        detailed route  +15.1  0       +5.9  50        0    24,742  ``reset_mend.rst``
C0 power trial          H        detailed route  +23.5  0       +6.8  19        0    24,602  ``reset_mend.rst``
D0 tree probe           H        clock tree      n/a    n/a     n/a   n/a       n/a  n/a     ``reset_mend.rst``
Reset mend, D1 first    H        sign-off, FAIL  n/a    n/a     n/a   n/a       n/a  24,547  ``reset_mend.rst``
Reset mend, D1          H        sign-off, PASS  +9.4   0       +7.6  n/a       0    24,547  ``reset_mend.rst``
Reset mend, E0          I        sign-off, PASS  +26.8  0       +3.9  n/a       0    24,430  ``reset_mend.rst``
Reset mend, F0          J        sign-off, PASS  +19.6  0       +3.2  n/a       0    23,953  ``reset_mend.rst``
Supply drop, mended     H, I     power and drop  n/a    n/a     n/a   n/a       n/a  n/a     ``supply_drop.rst``
Reset mend hand-off     H, I, J  views           n/a    n/a     n/a   n/a       n/a  n/a     ``reset_mend.rst``
Release 1.6, F0         J        sign-off, PASS  +19.6  0       +3.2  n/a       0    23,953  ``release_1_6.rst``
Release 1.6, E0         I        sign-off, PASS  +26.8  0       +3.9  n/a       0    24,430  ``release_1_6.rst``
Release 1.6, A0         H        sign-off, PASS  +30.7  0       +9.4  n/a       0    24,094  ``release_1_6.rst``
Release 1.6, B0         H        sign-off, PASS  +31.1  0       +4.4  n/a       0    24,094  ``release_1_6.rst``
Release 1.6, C0         H        sign-off, PASS  +14.7  0       +4.9  n/a       0    24,419  ``release_1_6.rst``
Release 1.6, D0         H        sign-off, FAIL  +9.4   0       +7.6  n/a       0    24,547  ``release_1_6.rst``
Release 1.6, D1         H        sign-off, PASS  +9.4   0       +7.6  n/a       0    24,547  ``release_1_6.rst``
Core start base, C0     B        detailed route  +8.6   0       +4.9  36        0    24,679  ``core_start_eco.rst``
Core start base, D0     B        detailed route  +12.6  0       +4.7  18        0    24,618  ``core_start_eco.rst``
Core start ECO, C0      B        sign-off, PASS  +12.3  0       +6.1  n/a       0    24,505  ``core_start_eco.rst``
Core start ECO, D0      B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``core_start_eco.rst``
Core start ECO, D1      B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``core_start_eco.rst``
Core start ECO drop     B        power and drop  n/a    n/a     n/a   n/a       n/a  n/a     ``core_start_eco.rst``
Release 1.7, F0         J        sign-off, PASS  +19.6  0       +3.2  n/a       0    23,953  ``release_1_7.rst``
Release 1.7, E0         I        sign-off, PASS  +26.8  0       +3.9  n/a       0    24,430  ``release_1_7.rst``
Release 1.7, A0         H        sign-off, PASS  +30.7  0       +9.4  n/a       0    24,094  ``release_1_7.rst``
Release 1.7, B0         H        sign-off, PASS  +31.1  0       +4.4  n/a       0    24,094  ``release_1_7.rst``
Release 1.7, C0         B        sign-off, PASS  +12.3  0       +6.1  n/a       0    24,505  ``release_1_7.rst``
Release 1.7, D0         B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``release_1_7.rst``
Release 1.7, D1         B        sign-off, PASS  +16.3  0       +3.5  n/a       0    24,444  ``release_1_7.rst``
======================  =======  ==============  =====  ======  ====  ========  ===  ======  ======================

The B0, C0, D0 and D1 rows are timed with the B0 constraints, whose hold
uncertainty is 10 ps. D0 lays out netlist B with 538 spare cells, and D1
keeps D0's cells and places, so its row gives the area of D0; the row of
the D1 trials gives the router's figures of trial 4. The C0 attempt rows
give the router's figures of their last stage (attempts 1 and 2 ran at 4
threads), and their area where a sign-off measured it; the rows of C0
trials 1 to 10 and 11 to 15 give those of trials 10 and 15. The sign-off
rows give sign-off's own slacks, on its extraction. The DRC column
counts the router's markers after detailed routing, and for the full
sign-off the markers of the kit's deck beyond the rules that stock blocks
break too. The clock tree rows time estimated wires. Global route rows time
the routes before repair. The E0 rows are timed with the E0 constraints,
the B0 rules with ``clk`` at 800 ps, and its sign-off rows hold 68,482
cells with D0's 538 spares (trials 2, 3 and 4 63,939, 67,686 and 63,599).
The sign-off of E0 layout 1 failed only on the record check, which had no
E0 row yet, and run "E0 sign-off" wrote the rows on the same layout. The
sign-offs of E0 trials 2 to 4 failed only on the record check too, each on
a copy of E0's configuration under another name. The trials are not
released and have no rows. The F0 rows are timed at the B0 rules with
``clk`` at 888.8 ps, against a core of 34,804 um2. The global-route rows of F0 give the routes before
the route stage's repair, whose overflow the trials counted, and the
sign-off rows failed only on the power goal, 52.27 mW for trial 3 and
52.07 mW for F0 against 51.55 mW. The power runs of F0 lay out trial 5's
floorplan with the changes of the record and were judged by sign-off's
power check alone (trial 5 itself at 52.29 mW). The F0 closure layouts
keep trial 5's floorplan with F0's own RTL. Layout 1 failed the RTL check,
which could not map its ring entries, and the record check and the goals,
which still held release 1.4's figures and the pending power row.

The reset mend rows lay out netlists H, I and J, the mended RTL of A0 to
D0, E0 and F0, in the outlines, floorplans and flow of release 1.5. The
router rows give the router's figures of the final database, and their
overflow counts the edges of the route stage's congestion report. The
sign-off of D0 failed on its power goal alone, 27.78 mW against 27.68 mW,
and ran again as open with that miss in ``signoff/pending``. D1's first
complete run failed its size, equivalence and gate-level checks, since its
synthesized netlist had not been built. The C0 and D0 power trials laid
C0 and D0 out again in scratch folders with setup repair that gives back
its spare slack, and sign-off's power check alone read 27.69 mW and
27.75 mW there. Run "D0 tree probe" built the trees of C0 and D0 on their
placed databases, and of D0 with the spare flip-flops' clock pins cut, and
only counted their buffers. The release 1.6 rows are ``make release`` on
a clean clone of the same layouts, whose D0 failed at the release bars on
the power goal alone. The supply
drop rows of the mend take A0 to E0 at the supply budget on the same
layouts.

The core start rows lay out netlist B for C0 and D0 in the floorplans and
flow of release 1.5, and their base rows give the router's figures of the
final databases, which the core start ECO stage left at the same worst
slacks; the overflow counts the edges of the route stage's congestion
report. The ECO's sign-off rows give C0, D0 and D1 with the reset term in
``core_start`` (runs "core start ECO layouts" and "core start ECO
sign-off"), and the drop row takes C0, D0 and D1 at the supply budget.
The release 1.7 rows are ``make release`` on a clean clone of these
layouts with A0, B0, E0 and F0 of the reset mend, whose seven final DEFs
came out byte for byte those of the sign-off runs and whose seven levels
passed at the release bars.
