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

Mutant probes
-------------

Sign-off's mutant check on commit 3caea4a caught 26 of 30 mutants over all modules and 19 of 20 in
control logic; the survivors were 0, 21, 23, 26 and 105. A bench file with ``bind`` statements was
refused by the design check, although all 15 bench runs passed with it::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/inside: 2 places where the bench reaches inside the design: tb/acq_internal_checks.sv:47
            bind acq_registers, tb/acq_internal_checks.sv:58 bind acq_address_gen

The checks therefore live in tests/mutants and run through ``make mutant-probe``, on copies of the
RTL with each mutant applied as a patch from tests/cases/mutants. The reset check first sampled on the
engine clock and missed mutant 21, because that clock is gated off through a reset; it now samples
at the reset's release. The select mutant's patch keeps one line of context, so that it applies beside
the second revision's new assignments too::

    mutant-probe: slot_valid_reset fails +test=reset_traffic
    mutant-probe: spectrum0_select fails +test=workload
    mutant-probe: hazard_entry4_b_to_a fails the proof: acq_hazard_props.sv:174
    mutant-probe: hazard_entry5_b_bit0 fails the proof: acq_hazard_props.sv:180
    mutant-probe: prime_exponent changes the twiddle address (at step 5)
    mutant-probe: prime_exponent changes nothing else, proved

===========================================  ===============  ===============
Figure                                       3caea4a          with the probes
===========================================  ===============  ===============
Sign-off mutants, all modules                26 of 30         26 of 30
Sign-off mutants, control                    19 of 20         19 of 20
Survivors with a test                        none             0, 21, 23, 105
Survivors with a proof of no effect          none             26
===========================================  ===============  ===============

The probe passed on the unmutated RTL of both revisions and saw the same four mutants in the second
revision (``make mutant-probe-eco``: ``eco_reset_hold`` sees 21, ``eco_write_burst`` sees 105). Not
checked: the bound checks in gate-level and four-state simulation, and the proof for mutant 26 from
any start other than zeros. ``make mutant-probe-eco`` is not in CI, as it takes 15 to 20 minutes.
