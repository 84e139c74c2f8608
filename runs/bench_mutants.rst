Bench mutants
=============

Sign-off's function checks (lock, design, bench, coverage and mutants) ran on the RTL at commit f6549af
with the bench and cases at commit f7e3534, in the fast two-state simulator on four cores. Before it, the
same checks on the bench at commit afb9c5f caught 25 of the 30 mutants drawn over all modules, one short of
the bar of 26::

    FAIL  mutants      1 of 2 items passed, 311 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
            note: survivor 29 (all): rtl/acq_butterfly.sv:281: u_butterfly.even_im_6[32] stuck at 0

Survivor 29 is the last bit of a butterfly result rounded with a stage shift of 2, in the even bank. No
case reached that shift: noise and bursts keep every growth monitor at 1 or below, because a monitor of 2
needs stage inputs near both corners of their range with opposite signs, turned onto an axis by a 45 degree
twiddle. The growth case builds such a window through the Doppler passes, where the partial sums can be
set freely: with every chip at +1, square blocks of full-scale samples at sum indices 2 and 10 (mod 16)
add up without a shift through four stages, and stage 5 turns their difference onto the real axis at about
23,000, beyond 2^14. Its first draw wrote the shift-2 stage's values into one bank only, and the second
draw's random small samples left the error below the Doppler peak and mean, so the case takes a seed for
which a last-bit error of a shift-2 result reaches the Doppler peak in word B. The threshold case was
added at the same time, so that both sides of the detection compare are seen.

=====================  ===============  ===============
Figure                 afb9c5f          f7e3534
=====================  ===============  ===============
Mutants, all modules   25 of 30         26 of 30
Mutants, control       19 of 20         19 of 20
Lines covered          98.7%            99.4%
Branches covered       96.8%            97.4%
Bench runs             15 of 15         15 of 15
=====================  ===============  ===============

::

    PASS  coverage     3 of 3 items passed, 91 s
    PASS  bench        15 of 15 items passed, 91 s
    PASS  mutants      2 of 2 items passed, 290 s

The four survivors over all modules and the one in control logic are listed as known weaknesses in the
specification, section Verification: two in the hazard compare, which no port-level test reaches, a lost
reset and a condition in the address generator without effect at the ports, and an idle read select of
the code-spectrum macro.
