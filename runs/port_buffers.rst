=========================
Run record: port buffers
=========================

1. Report
=========

The whole sign-off of R14 failed its port check on the scan outputs::

    port_buffers | 8 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more

2. Diagnosis and fix
====================

Each scan output was driven straight by the and2 gate that holds it low
outside scan_mode, which repair had taken down to and2_0. The stitching
script now puts a buf_4 between the gate and the pin, beside the pin. From
R15 on the sign-off's port check passes on every port.

The first cell of every other port was then looked up in the final DEF of
R16. Every data port meets a buffer or an inverter, but the stock port
buffers are placed and rebuffered with the logic: at 123 data ports that
cell stands 60 to 752 um from its pin, and at 14 line inputs it is a hold
delay cell. The six clock ports meet the arm gates of their muxes, 110 to
370 um away, by design, since a buffer ahead of the mux adds to the
insertion delay.

3. Attempt
==========

R19 added a script after global placement that puts a buf_4 beside the pin
of every data port and holds it, with the pin's net, against repair. The
result is given below.

.. list-table::
   :header-rows: 1

   * - Layout
     - Data ports whose first cell is a buffer or inverter
     - First cell over 60 um from the pin
     - Worst hold, shift, fast corner
   * - R16
     - 165 of 179, the other 14 meet a hold delay cell
     - 123, up to 752 um
     - +0.058 ns
   * - R19
     - 179 of 179, all buf_4
     - 23 drop outputs, 61 to 321 um, where a capture SRAM lies against the
       east edge at their pins
     - -0.016 ns, 7 line inputs

The line inputs lost their hold in shift mode: the buffer at the pin is
faster than the delay cells that repair had put there, and the
implementation constraints time the line inputs against the line clocks of
the functional modes only, so the flow's hold repair does not see the shift
case. R19 was therefore not taken, and R16 stays the final layout. A second
attempt would constrain the line inputs in shift mode in the implementation
constraints and move the drop pins clear of the capture SRAM; neither was
run. The item stands open in signoff/pending.
