014 Operand tree fenced at the vector buffer (rejected)
=======================================================

Run 014 fenced the sequencer and the MAC array's own logic into street A2,
at the vector buffer where the operand tree starts, to take them out of the
north-east corner that run 013 left them in.

It made routing worse. A third of the die's vertical overflow moved to the
boundary between rows 2 and 3, and it doubled in all::

  [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill
  [WARNING GRT-1285] 1657 nets must cross the edge of the area from (0.0, 0.0)
  to (2708.0, 1368.0) um, but at these settings the router counts 859 tracks

From the west edge every branch to the lanes of columns B and C has to use
channel A-B or the converter band first. The tree also lost setup (clock
tree WNS -0.869 ns against 0.739 ns in run 013) on converter and
configuration paths that now share street A2 and the band. The fence was
taken out again.

.. list-table::
   :header-rows: 1

   * - Run
     - Fence of sequencer and MAC array logic
     - Over capacity
     - Clock tree setup WNS
   * - 013
     - none
     - 4% of die
     - 0.739 ns
   * - 014
     - street A2
     - 12% of die
     - -0.869 ns
