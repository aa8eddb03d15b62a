Run 13: release run of 1.1 and 1.0.1 from a fresh clone
========================================================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit bf8c468 with an empty build
folder and an empty HOME. It built 1.0.1 from the RTL to its GDS, then the 1.1 ECO on that layout
to its own GDS, and judged both with the release bars. The commits after bf8c468 change documents
only.

.. code-block:: text

   SIGNOFF PASS persimmon: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       20 of 20 items passed
   SIGNOFF PASS persimmon_outlier: 32 passed; not applicable: levels, faults
   PASS  frozen       7 of 7 items passed
   PASS  rebuilt      1 of 1 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       20 of 20 items passed

Every build output that the layouts rest on equals run 12's: the 1.0.1 final DEF, the 1.1 final
DEF and netlist, and the frozen list that the ECO writes, byte for byte. So every figure of run 12
stands, and the record check found all 20 figures of each configuration within 2% of
runs/signoff.csv.

The own checks passed on both layouts with run 12's figures: on 1.0.1 functional skew 0.466 /
0.252 ns, shift stagger 9.542 / 9.758 ns, capture skew 0.466 / 0.243 ns, scan shift 4 x 1,341 with
0 mismatches and no memory enabled on 16,092 shift edges, four-state clean, shift IR 0.220% /
0.198%; on 1.1 0.508 / 0.257 ns, 9.492 / 9.752 ns, 0.508 / 0.250 ns, chains of 1,355, 1,354, 1,354
and 1,354 with 0 mismatches and no memory enabled on 16,260 edges, four-state clean, shift IR
0.223% / 0.201%. The unchanged 1.0 testbench passed on the 1.1 RTL and netlists (design, bench and
gatesim, 24 of 24).

At a release the extra bench does not count, and the mutants bars hold by the twelve runs alone:
90% of all and 95% in control, with the same four survivors as run 12. The sign-off's drc notes
that the kit's extra rules are not run on a release of over 10,000 cells; ``make drc-extra`` ran
them on the 1.1 GDS of run 12 on its own: 6 markers of M2.c1, all inside the kit's SRAM cell
RM_IHPSG13_2P_ROWDEC6, as on 1.0.1, and none elsewhere.
