006 The synchronized core reset
===============================

Run 006 switched the flow to the place-and-route platform's copies of the
LEF and Liberty views, which sign-off reads. Sign-off had refused the DEF of
run 005 because its TopVia1 arrays named a via rule of the kit's own
technology LEF (``viaTop1Array``) that the platform's LEF lacks.

From this run on, the core reset led. Most units reset synchronously, so the
output of ``u_core_reset.stage1`` is a data net to about 10,400 registers in
one core cycle. repair_design builds a buffer tree for it that meets the
period (0.32 ns of slack), but setup repair rebuilds the tree into long
chains of inverters::

  u_core_reset.stage1/Q
  _072764_/X, 40 inverters (rebuffer*, remap*)
  u_mac.branch_operand[1][16]/D                       slack -2.307 ns

A placement option of the tool that copies late reset registers (run 007)
made no copy. Run 008 capped wire length at 500 um and buffered the ports
and scan_en, which brought the reset to -0.197 ns. Run 009 marks the nets of
each reset tree dont-touch once repair_design has built them, so that setup
repair leaves them alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed setup WNS
     - Worst path
   * - 006
     - platform views
     - -0.917 ns
     - core reset
   * - 007
     - register copies (reverted)
     - -0.936 ns
     - core reset
   * - 008
     - wire cap, port and scan_en buffers
     - -0.197 ns
     - core reset
   * - 009
     - reset trees kept
     - 0.078 ns
     - queue reads

A reset register in each unit, one cycle behind the synchronizer, would take
this net out of the critical paths for good; that is a change to the RTL.
