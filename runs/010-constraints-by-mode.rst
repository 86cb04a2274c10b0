010 Port budgets by mode
========================

The early sign-off run (``signoff run signoff/pxa.toml --early`` on the
placed DEF) holds every port delay to a budget of the limits in that mode.
The limits give the sample, pixel and APB budgets in the functional mode
only, and the scan budgets in the shift mode only, so a delay on a port in
the other mode failed the ``sdc`` check. Without one, every such port failed
``constrained`` (check_setup), 16 in the functional mode and 407 in shift.

Each mode now carries the budgets of its own ports. The ports that stand
still in a mode (scan ports in the functional mode, the functional ports in
shift) get a zero delay and only a bound of one period on their wires, with
no hold check, as the asynchronous inputs do.

The output queue's RTL reads both ports of each 512x32 macro, each at most
every other cycle, and captures the word two edges later. The two-cycle
exception covers every output pin of the queue macros, found by their
master. The capture registers that it reaches are
``u_outq.even_read_data_a``, ``odd_read_data_a``, ``even_read_data_b`` and
``odd_read_data_b``, whose loads the RTL's assertions guard. Before the
change, the clock tree of run 008 missed setup by 0.125 ns on the port A
reads.

.. list-table::
   :header-rows: 1

   * - Early sign-off item
     - Before
     - After
   * - sdc
     - 17 of 21
     - 21 of 21
   * - constrained
     - 15 of 19 (with delays removed)
     - 19 of 19
   * - exceptions
     - 3 of 3
     - 3 of 3

The early run ends SIGNOFF PARTIAL, its best verdict. It notes that the
two-cycle paths need the project's proof or assertion.
