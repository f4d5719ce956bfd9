..
   ----------------------------------------------------------------------
   004_first_signoff.rst
   First whole sign-off run
   ----------------------------------------------------------------------

====================================
Run 004: first whole sign-off
====================================

The layout of run 003 went through the whole sign-off command at commit
``70257c2`` in both modes, in 13 minutes. Seventeen checks passed, among
them bench, coverage, slack in every mode and corner, clocks, electrical,
placement, grid, macros, routing and lvs. The verdict line was::

    SIGNOFF FAIL balloch_txas (not signed off): 17 passed; failed: mutants,
    gatesim, equiv, rtl, structure, crossings, power, ir, drc, parasitics,
    record

Three causes account for the failures.

- The scan-enable buffer tree gave each buffer and its net one name. Every
  netlist reader of the sign-off stopped on it::

      ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with the
      same name was already created

  so equiv, rtl, structure, crossings, power, ir and the netlist half of
  gatesim did not run, and the 343 nets of the tree had no parasitics. The
  nets now take their own names.
- drc found two rules that stock blocks do not break, both on the power
  grid::

      rule/M6.W.2      1267 of 'Max. vertical width of M6 : 640nm'
      rule/V7.M7.EN.1   244 of 'Min. enclosure of V7 by M7 on at least two
                            opposite sides : 11nm'

- mutants caught 24 of 30 over all modules (26 needed) and 16 of 20 in
  control logic. Four survivors are single-VF faults in the tag-mode
  write, which the bench reached for only a few VFs.

record failed because ``runs/signoff.csv`` had no row yet.
