Sign-off 12
===========

``make signoff`` was run once in a fresh clone of commit b8a01fb (``/work/s12``) with an
empty ``build/`` and an empty ``HOME``, beside the locked specification. It was stopped
after sign-off had judged all but its clock check, because the electrical check failed;
release 1.7 was then fixed at the cause and signed off in "Sign-off 13".

Builds (25 minutes, both lanes): every earlier release rebuilt byte for byte, and
release 1.7's final DEF equalled the working tree's build of the same commit.

.. code-block:: text

   dcc18ed3fe2c300a32cc64f78b5397c182284f76a4769040c444b56cf41af445  build/release_1_2/final/furling_lwc.def
   8a97cfa30587aa6e9d4a47dd25a8d99ced024fb8dd432d9e2e64cad7c6a6b894  build/release_1_2/eco/final/furling_lwc.def
   218bf34c3bc86f30593cce1ad10a6c4129e1964fdb1de07600b02f13718c7293  build/release_1_3/final/furling_lwc.def
   22a64e3bbf13ecc6a555c5d06ae881f46f726329d9db99df161b7730e9d04afe  build/release_1_4/final/furling_lwc.def
   2795d7fea03b04f45b519815f263d37189625fd2d1495dab3c31df3bdd0c62a3  build/release_1_5/final/furling_lwc.def
   13c06dc9f9cc8ae7a8d5ba77daac6ccc80f067704975c8181207c9f8c147c07a  build/release_1_6/final/furling_lwc.def
   c902f4c442d71d5d00d10dc3e913bf34ab256f08893cf1624deddb599bfca6d1  build/flow/final/furling_lwc.def
   releases 1.1 to 1.6 rebuilt byte for byte

Sign-off of release 1.7's configuration, the checks that had ended when it was stopped:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size, placement, structure, grid, design, crossings, equiv, lvs, macros,
         parasitics, corners, rtl, routing, drc, power, ir
   OPEN  coverage     1 of 2 items passed (the locked stall run, tb/pending)
   OPEN  bench        17 of 18 items passed (the locked stall run, tb/pending)
   OPEN  mutants      0 of 1 items passed (the locked stall run, tb/pending)
   OPEN  gatesim      22 of 24 items passed (stall on both netlists, tb/pending)
   FAIL  electrical   16 of 19 items passed, 937 s
         fail slew/FULL/SS: 2 pins over; worst rebuffer15070/A 0.326 ns (at most 0.32),
              load_slew22203/Y 0.3243 ns (at most 0.32)
         (the same two pins in HALF and SHIFT)
   PASS  slack        72 of 72 items passed

Cause: power recovery. ``load_slew22203`` was a BUFx2 after the routed repair
(``5_4_eco.odb``) and an HB1xp67 in the recovered database (``5_route.odb``); it drives
a 26 um net to an INVx1, ``rebuffer15070``. The flow's own extraction reads 344.6 ps at
that pin in every mode, so the flow saw the violation too, but recovery had no slew
check, and the change was made by the hold repair that follows the swaps, since a check
of the swapped cells alone took back two others and not this one. The fix is power
recovery version 3 (commit d30c8c9), on from release 1.7 only: swapped cells whose net
comes within a fifth of the limit take their old master back, and if a pin is over the
limit after the hold repair, a round of its own repairs slew with the routed repair's
margin and repairs hold after it, and the stage stops if a pin stays over. On the same
build the round added one buffer and left no pin over the limit.

The stall run fails from three of the four gate-level starts (two random seeds and all
ones) and passes from the second random seed.

The clock, goals, faults, record and SDC checks had not ended and are not judged here.
The build is kept in ``/var/cache/furling_lwc/s12_build`` only, and is not released.
