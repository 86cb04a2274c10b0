Run 021: Metal1 kept off the SRAM edges
=======================================

The partial sign-off of run 020 found 14 M1.e markers: the kit's deck wants
0.22 um between Metal1 lines wider than 0.15 um, and the router had run
signal wires on Metal1 0.2 um outside the top or bottom edge of an SRAM,
next to the macro's own edge Metal1. One of them:

.. code-block:: text

   - net49721 ( hold51970 X ) ( u_conv.u_window_mem.u_macro A_ADDR[1] )
     NEW Metal1 ( 510720 682920 ) ( 611520 * )

The macro's edge Metal1 ends at y = 682.64 um, so this wire's lower edge
(682.84 um) stands 0.2 um off. The router's own check passes it, because
the LEF's Metal1 spacing does not carry the wide-line rule.

The route stage now lines each macro's outline with a Metal1 obstruction
0.3 um wide (``MACRO_METAL1_MARGIN``) before global routing. The SRAM pins
are on Metal2, so their access is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020
     - Run 021
   * - Metal1 wires within 0.22 um of an SRAM edge (DEF scan)
     - 11
     - 0
   * - Setup / hold after the ECO (flow, slow / fast)
     - +0.724 / +0.063 ns
     - +0.733 / +0.061 ns
   * - Router and antenna violations
     - 0 / 0
     - 0 / 0
   * - Skew at slow over every sink
     - 0.541 ns
     - 0.541 ns

The kit's DRC on run 021's GDS is run by sign-off's drc check; until its
figure is recorded here the M1.e row stays in ``signoff/pending``.
