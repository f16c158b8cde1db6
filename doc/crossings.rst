Kindu-DPD clock-domain crossings
================================

Every crossing between ``pclk`` and ``clk`` lies in the APB register block,
``kdpd_apb_regs``. A single bit crosses only through ``kdpd_sync_bit``, two
flops in the receiving domain. A word crosses as held data beside a request
or acknowledge, and the receiving register loads it only after that bit has
passed both synchronizer stages. The word is not changed until the handshake
has returned, so no register samples a changing bus.

Handshakes
----------

Three kinds of handshake are used:

* ``kdpd_cdc_word`` carries the config word (``CTRL.WINDOW_LOG2`` and the
  fields of ``READ_INDEX``, 15 bits) from ``pclk`` to ``clk``. The sender
  loads the word and toggles its request. The receiver loads the word into
  ``core_window_log2`` and ``core_read_index`` when the synchronized request
  differs from its acknowledge, and the acknowledge then takes the request's
  value. The receiver also flags the first word it loads after its reset. The
  sender is free again when the synchronized acknowledge equals its request.
* ``kdpd_cdc_read`` reads a core register. The request toggles with the
  register's word address held beside it. In ``clk`` the selected core value
  is loaded into a response register with the acknowledge, and the response
  stands until the next request. While the core is in reset, or has not
  loaded a config word since, zero and an error flag are loaded instead.
  ``apb_prdata`` is loaded from it when the acknowledge has come back.
* ``kdpd_cdc_pulse`` carries each of the three core events to ``IRQ_STATUS``
  as a four-phase handshake. An event that comes while the previous one of
  its kind is still in the handshake is kept and sent after it, so events
  merge but are never lost.

A config word is sent with every completed write to ``CTRL`` or
``READ_INDEX`` and again after either reset. A write that arrives while a
config word is in transfer waits, and a core read waits for such a transfer
and for a resend that is pending while the core is seen out of reset, so a
``READ_DATA`` read issued after a ``READ_INDEX`` write or an APB reset is
answered with the index that ``READ_INDEX`` holds.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 30 20

   * - signal
     - from
     - to
     - scheme
     - why it is safe
     - reset
   * - ``presetn``
     - pin
     - ``pclk``
     - reset synchronizer, three stages (``u_apb_reset``)
     - Asserted at any time, released through three flops. The second stage
       closes the APB port one cycle before the third resets the logic.
     - bypassed in ``test_mode``
   * - ``core_rst_n``
     - ``clk``
     - ``pclk``
     - synchronizer (``u_core_up_sync``)
     - A level. A core reset lasts at least 8 cycles of ``clk`` (5.9 ns),
       longer than one ``pclk`` period, so it is always seen.
     - No reset, so it follows the core through an APB reset. The APB reset
       sets a config send pending.
   * - ``u_config.request``
     - ``pclk``
     - ``clk``
     - synchronizer, two-phase
     - Toggles once for each word sent.
     - The request clears in APB reset. The synchronizer has no reset.
   * - ``u_config.held`` (15 bits)
     - ``pclk``
     - ``clk``
     - held data, loaded when the synchronized request differs from the
       acknowledge
     - Loaded with the toggle and unchanged until the acknowledge has come
       back.
     - Takes its reset value in APB reset only while no word is in transfer.
   * - ``u_config.acknowledge``
     - ``clk``
     - ``pclk``
     - synchronizer
     - Follows the synchronized request one cycle later.
     - No reset. It follows the request through a core reset, and no word
       is loaded then.
   * - ``u_core_read.request``
     - ``pclk``
     - ``clk``
     - synchronizer, two-phase
     - Toggles once for each core read.
     - The request clears in APB reset. The synchronizer has no reset.
   * - ``u_core_read.held_select`` (4 bits)
     - ``pclk``
     - ``clk``
     - held data, selects the value loaded into the response
     - Loaded with the toggle and unchanged until the next read.
     - no reset
   * - ``u_core_read.acknowledge``
     - ``clk``
     - ``pclk``
     - synchronizer
     - Follows the synchronized request one cycle later.
     - No reset. In core reset, and until the first config word after it
       has been loaded, it still follows, and the response is loaded with
       zero and the error flag.
   * - ``u_core_read.response`` (32 bits and the error flag)
     - ``clk``
     - ``pclk``
     - held data, loaded into ``apb_prdata`` when the synchronized
       acknowledge equals the request
     - Loaded with the acknowledge and unchanged until the next request,
       which is sent only after ``apb_prdata`` has been loaded.
     - no reset
   * - ``u_set_done.request``, ``u_malformed.request``,
       ``u_window_done.request``
     - ``clk``
     - ``pclk``
     - synchronizer, four-phase
     - Rises for an event and falls only after the acknowledge has been seen,
       so each rise is seen.
     - The request clears in core reset. The synchronizer has no reset.
   * - ``u_set_done.acknowledge``, ``u_malformed.acknowledge``,
       ``u_window_done.acknowledge``
     - ``pclk``
     - ``clk``
     - synchronizer
     - Follows the synchronized request one cycle later. A rise of the
       synchronized request above the acknowledge is the event in ``pclk``.
     - No reset. It follows the request through an APB reset, so an event
       that arrives then is lost.

The handshake synchronizers and acknowledge registers have no reset so that
each side always sees the other's true state. A reset on either side
therefore never starts a transfer by itself. A sender that is reset while a
transfer is in flight can at most make the receiver load the held word once
more, and that word has not changed.

Latency
-------

The figures below were measured in simulation of the top at the nominal
periods over a sweep of clock phases, at each setting of ``LANES``. ``clk``
figures are in cycles of ``clk``, the others in cycles of ``pclk``.

=================================================  ==================  ==================
path                                               ``LANES = 2``       ``LANES = 1``
=================================================  ==================  ==================
config send to ``core_window_log2`` loaded         2.0 to 3.0 ``clk``  4.5 to 5.8 ``clk``
                                                   (1.5 to 2.2 ns)     (3.3 to 4.3 ns)
config send until the sender is free               2                   2 to 3
core read                                          3 wait states       3 to 4 wait states
core read behind a config send                     4 wait states       4 to 6 wait states
config write behind a config write                 1 wait state        1 to 2 wait states
any other access                                   no wait state       no wait state
access in the first cycle after ``presetn`` rises  3 wait states, 9    3 wait states, 9
                                                   for a core          to 11 for a core
                                                   register            register
core read behind the resend after a core reset     up to 6 wait        up to 8 wait
                                                   states              states
core event to ``IRQ_STATUS``                       2.2 to 3.2 (8.8     2.7 to 3.0 (10.7
                                                   to 12.7 ns)         to 12.1 ns)
event handshake, start until free                  5.4 to 6.3 (21.5    5.9 to 7.4 (23.7
                                                   to 25.2 ns)         to 29.6 ns)
``core_rst_n`` rising to the config send           2.0 to 3.0 (8.0     2.0 to 3.0 (8.0
                                                   to 12.0 ns)         to 12.0 ns)
=================================================  ==================  ==================

Constraints
-----------

The clocks are asynchronous. Every path from one domain into the other
(request and acknowledge into a first stage, held word into its loading
register) is bounded by ``set_max_delay -ignore_clock_latency`` of 740 ps, one
``clk`` period, in both directions, and has no hold check. A held word is
loaded at least two receiving cycles after its request reaches the first
stage, so that bound leaves at least one cycle of margin.
