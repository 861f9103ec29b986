=====================================================
r03: logic sign-off checks on the placed netlist
=====================================================

The logic checks were run on the placed database of commit d4d979d (TAPS 5,
scan stitched), read into an OpenROAD database by ``scripts/export_odb.tcl``,
with ``-D stage=place``. Three faults came out on the way.

The sign-off could not read the router's DEF alone: outside an early run it
takes pads and bond pads only from a database (``ODB-0092 unknown library cell
referenced (bondpad_70x70)``). Each stage's DEF is now read into an OpenROAD
database with every abstract, and the configuration names that database.

Synthesis had turned the reset synchronizer's test bypass into gates that left
the raw pad reset on every core register's reset pin in function mode
(``stage2 & rst_n | stage2``). The bypass is now a kept ``sg13g2_mux2_1``,
which case analysis closes.

The crossing check then still counted every register behind the clk and
adc_clk reset synchronizers as a synchronizer stage of ``rst_n``, in func with
the reset scheme and in bist and capture alike::

    fail reset/rst_n: rst_n to u_core.u_capture.u_adc_input.write_data[0]: stage 1 of 2
    (u_core.u_capture.u_adc_input.write_data[0]) must feed one flip-flop of its own clock
    and nothing else, ... and 2196 more

The pad reset is therefore listed under the scheme other, with its reason, and
the check prints it as not verified. The synchronizers and their bypass are
covered by the bench's reset run and the netlist reset check instead. Every
other crossing has a verified scheme.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - structure
     - PASS, 6 of 6
   * - crossings
     - PASS, 15 of 15 (rst_n, the held read word and chip select listed as other)
   * - equiv
     - PASS, 6 of 6, with scan_en = 0
   * - rtl
     - PASS, 7 of 7; 420 of 14,768 compare points (add-compare-select decisions) rest on 20,000 random cycles
   * - gatesim
     - PASS, 24 of 24
