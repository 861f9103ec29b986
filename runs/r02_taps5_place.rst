============================================
r02: placement at TAPS 5 with platform views
============================================

Synthesis at ``TAPS`` = 5 gave 30,517 instances (30,438 standard cells, 4,282
registers). The flow now reads the flow platform's technology and pad
abstracts, because the early sign-off run could not read a DEF whose grid vias
named the kit LEF's top-metal via rules (``ODB-0167 cannot file VIA GENERATE
rule in technology (viaTop1Array)``). The corner cells then sit on the pad
site.

The early sign-off run on this placed DEF passed ``sdc``, ``constrained`` and
``exceptions`` in func, bist, shift and capture, after the spi_cs_n frame clock
and the test ports got their limits in the configuration::

    PASS  constrained  33 of 33 items passed, 28 s
    PASS  sdc          44 of 44 items passed, 28 s
    PASS  exceptions   3 of 3 items passed, 28 s

Placed timing at the slow corner, estimated parasitics, ideal clocks:

.. list-table::
   :header-rows: 1

   * - Path group
     - Worst slack
     - Endpoint
   * - clk
     - -0.38 ns
     - ``u_survivor3.read_data[12]``, memory read data into the wrapper's read register
   * - add-compare-select
     - +0.61 ns
     - ``u_acs.path_metric[1]``
   * - asynchronous
     - +3.39 ns
     - reset recovery at ``u_preset1``
   * - dec_clk
     - -4.48 ns
     - ``vga_gain[5]``, no clock latency on dec_clk before the tree

The memory read path is the limit. The macro's access time is 5.26 ns at the
slow corner, so its read registers must sit at the macro's pins; placement
left some of them across the 703 um pin edge. That path, and the forwarded
outputs, are the first targets of the clock-tree stage. The scan chains end on
flops with a reset (``u_delay0.read_data``, ``u_forward.vga_gain``).
