RTL freeze
==========

The RTL is frozen at the state of ``rtl/`` in commit f39c2ad, the last
commit that changed it. From here on an RTL change needs a reason from a
report, a review or a failing test, and it is made as an ECO: the frozen
RTL and scripts stay as they are, and the change is a patch under ``eco/``
that the build applies to a copy.

The first freeze, at commit d9c1dda, was lifted once. The second reading of
the plan (design review, row 9) found that the edge planes kept the sign of
the determinant, which changes what the rasterizer receives for half of all
triangles. That is a change of function at the plane port rather than a
repair of a routed layout, and the flow rebuilds the layout from the RTL in
about ten minutes, so the fix went into the RTL and every result was made
again from it (run signoff-5). The change adds one flip-flop and nine
exclusive-OR gates on the plane buffer's write data, and the outline stayed
the same.

The freeze rests on these results for that RTL at eight multipliers:

* the testbench's twelve runs pass, with 100% of lines and branches
  covered and 28 of 30 mutants caught over all modules and 20 of 20 in
  control logic (runs signoff-5 to signoff-7);
* the synthesized and placed netlists are proved equal to the RTL (``make
  equivalence`` and ``make equivalence-place``, exit 0);
* the routed layout passes sign-off in both modes (runs signoff-5 to
  signoff-7, ``runs/signoff-5.rst``).

The first freeze rested on the same checks for the RTL of d9c1dda (runs
function-1, signoff-2 and signoff-3).

The outline that the 52% starting utilization gives, as measured by the
sign-off placement check of run signoff-3 and unchanged in run signoff-7:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 218.21
     - 137.16
     - 29,930
   * - Core
     - 216.05
     - 135.00
     - 29,167

The RTL changes that the runs called for before the freeze were the
defined value of the plane buffer's unused index (for equivalence without
allowances), the reset of ``pln_external`` (from the four-state reset
check) and the default of eight multipliers (from the cell count).
