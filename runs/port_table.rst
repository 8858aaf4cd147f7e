=================================
Run record: port tables, R16, R29
=================================

1. Check
========

The port table reads a layout's DEF and lists, for every port, the first
cell on its net (the load of an input, the driver of an output, antenna
diodes left out) and the Manhattan distance from the pin's centre to the
cell's. A data port passes when that cell is a buffer, the only one on the
port's net, within 50 um of the pin. The six clock ports are listed but not
judged, since they meet the arm gates of their muxes by design. The check
was run on the routed DEF of R16 as follows::

    PORT_DEF=/var/cache/adm_rel_build/flow/final/adm_slice.def \
    VIEW_DIR=/var/cache/adm_rel_build/flow/views \
    PLATFORM_DIR=$FLOW_HOME/platforms/sky130hd \
    openroad -no_init -exit scripts/port_table.tcl

2. Result
=========

R16 fails the check, and the command exits with 1::

    Data ports: 179, first cell over 50 um: 131 (farthest 751.7 um), not a buffer: 67, more than one cell: 0
    FAIL port_table: 198 findings on 179 data ports

The table below sums the data ports by the kind of their first cell.

=========  =====  ==========
Kind       Ports  Over 50 um
=========  =====  ==========
buffer     112    75
inverter   55     52
delay      12     4
=========  =====  ==========

37 data ports pass. Of the 41 drop outputs 39 meet an inverter that repair
left in place of the stock port buffer, as do 10 of the 16 host address
inputs, 3 host data outputs, scan_en and two scan inputs. 12 line inputs
meet a hold delay cell (dlygate4sd1_1, dlygate4sd2_1, clkdlybuf4s25_1 or
clkdlybuf4s50_1), and the scan outputs meet a buf_1 to which repair had
taken the stitching's buf_4. The run record of the port buffers counts 14
line inputs behind a delay cell, where this table finds 12. line_data[14]
and line_data[15] meet a bufbuf_8, a two-stage buffer, which passes.

3. Table
========

The table gives every port of R16.

=============  ======  ============================  ===============  ========  =====  ======
Port           Dir     First cell                    Master           Kind      um     Result
=============  ======  ============================  ===============  ========  =====  ======
bp19_clk       input   u_core_ck/u_gate_b            and2_4           logic     142.8  clock
core_rst_n     input   input225                      clkbuf_2         buffer    49.3   ok
drop_data[0]   output  rebuffer3553                  clkinv_4         inverter  534.9  FAIL
drop_data[1]   output  rebuffer3575                  inv_4            inverter  498.6  FAIL
drop_data[2]   output  rebuffer3597                  inv_4            inverter  484.4  FAIL
drop_data[3]   output  rebuffer3603                  inv_4            inverter  492.6  FAIL
drop_data[4]   output  rebuffer3605                  inv_4            inverter  375.4  FAIL
drop_data[5]   output  rebuffer3609                  inv_4            inverter  371.6  FAIL
drop_data[6]   output  rebuffer13455                 buf_4            buffer    302.1  FAIL
drop_data[7]   output  rebuffer3613                  inv_4            inverter  374.7  FAIL
drop_data[8]   output  rebuffer3615                  inv_4            inverter  479.6  FAIL
drop_data[9]   output  rebuffer3617                  inv_4            inverter  370.4  FAIL
drop_data[10]  output  rebuffer3555                  inv_4            inverter  388.4  FAIL
drop_data[11]  output  rebuffer3557                  inv_4            inverter  395.0  FAIL
drop_data[12]  output  rebuffer3559                  inv_4            inverter  320.3  FAIL
drop_data[13]  output  rebuffer3561                  inv_4            inverter  317.0  FAIL
drop_data[14]  output  rebuffer3563                  inv_4            inverter  295.1  FAIL
drop_data[15]  output  rebuffer3565                  inv_2            inverter  274.7  FAIL
drop_data[16]  output  rebuffer3567                  inv_4            inverter  286.8  FAIL
drop_data[17]  output  rebuffer3569                  inv_4            inverter  308.6  FAIL
drop_data[18]  output  rebuffer3571                  inv_2            inverter  262.2  FAIL
drop_data[19]  output  rebuffer3573                  inv_4            inverter  279.3  FAIL
drop_data[20]  output  rebuffer3577                  inv_2            inverter  174.6  FAIL
drop_data[21]  output  rebuffer3579                  inv_2            inverter  80.3   FAIL
drop_data[22]  output  rebuffer3581                  inv_2            inverter  209.1  FAIL
drop_data[23]  output  rebuffer3583                  inv_2            inverter  123.7  FAIL
drop_data[24]  output  rebuffer3585                  inv_2            inverter  129.9  FAIL
drop_data[25]  output  rebuffer3587                  inv_2            inverter  138.8  FAIL
drop_data[26]  output  rebuffer3589                  inv_2            inverter  194.7  FAIL
drop_data[27]  output  rebuffer3591                  inv_2            inverter  201.1  FAIL
drop_data[28]  output  rebuffer3593                  inv_2            inverter  48.9   FAIL
drop_data[29]  output  rebuffer3595                  inv_2            inverter  212.1  FAIL
drop_data[30]  output  rebuffer3599                  inv_2            inverter  237.7  FAIL
drop_data[31]  output  rebuffer3601                  inv_2            inverter  224.6  FAIL
drop_fsync     output  rebuffer3619                  inv_2            inverter  211.1  FAIL
drop_j1[0]     output  rebuffer3621                  inv_2            inverter  90.6   FAIL
drop_j1[1]     output  rebuffer3623                  inv_2            inverter  62.6   FAIL
drop_j1[2]     output  rebuffer3625                  inv_2            inverter  107.5  FAIL
drop_j1[3]     output  rebuffer3627                  inv_2            inverter  150.0  FAIL
drop_valid[0]  output  rebuffer3628                  clkbuf_4         buffer    287.4  FAIL
drop_valid[1]  output  rebuffer3630                  inv_2            inverter  278.2  FAIL
drop_valid[2]  output  rebuffer3632                  inv_2            inverter  259.4  FAIL
drop_valid[3]  output  rebuffer3634                  inv_4            inverter  300.2  FAIL
line_data[0]   input   input226                      dlygate4sd1_1    delay     15.4   FAIL
line_data[1]   input   input237                      dlygate4sd1_1    delay     29.6   FAIL
line_data[2]   input   input248                      dlygate4sd1_1    delay     19.5   FAIL
line_data[3]   input   input251                      dlygate4sd1_1    delay     22.2   FAIL
line_data[4]   input   input252                      clkdlybuf4s50_1  delay     252.0  FAIL
line_data[5]   input   input253                      dlygate4sd1_1    delay     22.3   FAIL
line_data[6]   input   hold19813                     clkbuf_2         buffer    21.1   ok
line_data[7]   input   input255                      buf_2            buffer    24.8   ok
line_data[8]   input   input256                      buf_2            buffer    21.6   ok
line_data[9]   input   input257                      buf_2            buffer    17.5   ok
line_data[10]  input   hold19809                     clkbuf_4         buffer    19.3   ok
line_data[11]  input   input228                      clkdlybuf4s50_1  delay     309.9  FAIL
line_data[12]  input   hold18067                     clkbuf_2         buffer    22.1   ok
line_data[13]  input   hold18073                     clkbuf_1         buffer    20.9   ok
line_data[14]  input   input231                      bufbuf_8         buffer    24.1   ok
line_data[15]  input   input232                      bufbuf_8         buffer    27.7   ok
line_data[16]  input   input233                      clkbuf_1         buffer    61.1   FAIL
line_data[17]  input   input234                      clkbuf_1         buffer    28.9   ok
line_data[18]  input   input235                      clkbuf_1         buffer    48.6   ok
line_data[19]  input   input236                      clkdlybuf4s50_1  delay     36.9   FAIL
line_data[20]  input   input238                      clkdlybuf4s50_1  delay     59.0   FAIL
line_data[21]  input   input239                      clkdlybuf4s50_1  delay     53.5   FAIL
line_data[22]  input   input240                      clkdlybuf4s25_1  delay     26.3   FAIL
line_data[23]  input   hold18041                     dlygate4sd2_1    delay     44.0   FAIL
line_data[24]  input   input242                      clkbuf_1         buffer    362.4  FAIL
line_data[25]  input   input243                      buf_2            buffer    435.5  FAIL
line_data[26]  input   input244                      clkbuf_2         buffer    527.4  FAIL
line_data[27]  input   input245                      buf_2            buffer    521.0  FAIL
line_data[28]  input   input246                      clkbuf_4         buffer    514.0  FAIL
line_data[29]  input   input247                      clkbuf_2         buffer    510.3  FAIL
line_data[30]  input   input249                      clkbuf_4         buffer    502.5  FAIL
line_data[31]  input   input250                      clkbuf_1         buffer    420.4  FAIL
line_los       input   u_framer.u_los_sync/input258  clkbuf_2         buffer    22.3   ok
line_rst_n     input   input259                      clkbuf_2         buffer    65.2   FAIL
reg_ack        output  rebuffer3635                  buf_2            buffer    128.3  FAIL
reg_addr[0]    input   input260                      buf_2            buffer    79.4   FAIL
reg_addr[1]    input   input267                      buf_1            buffer    51.1   FAIL
reg_addr[2]    input   input268                      buf_2            buffer    57.3   FAIL
reg_addr[3]    input   input269                      buf_1            buffer    59.8   FAIL
reg_addr[4]    input   rebuffer12600                 buf_2            buffer    589.0  FAIL
reg_addr[5]    input   rebuffer402                   inv_4            inverter  289.3  FAIL
reg_addr[6]    input   rebuffer12601                 buf_2            buffer    592.3  FAIL
reg_addr[7]    input   rebuffer12602                 inv_2            inverter  470.0  FAIL
reg_addr[8]    input   rebuffer406                   inv_2            inverter  344.4  FAIL
reg_addr[9]    input   rebuffer12604                 inv_2            inverter  351.7  FAIL
reg_addr[10]   input   rebuffer388                   inv_2            inverter  359.6  FAIL
reg_addr[11]   input   rebuffer390                   inv_2            inverter  372.5  FAIL
reg_addr[12]   input   rebuffer392                   inv_2            inverter  391.7  FAIL
reg_addr[13]   input   rebuffer394                   inv_2            inverter  398.2  FAIL
reg_addr[14]   input   rebuffer396                   inv_2            inverter  404.7  FAIL
reg_addr[15]   input   rebuffer398                   inv_2            inverter  416.6  FAIL
reg_clk        input   u_reg_ck/u_select             mux2_4           logic     73.3   clock
reg_irq        output  output355                     buf_2            buffer    116.9  FAIL
reg_rdata[0]   output  rebuffer3636                  buf_1            buffer    43.4   ok
reg_rdata[1]   output  output367                     buf_1            buffer    49.7   ok
reg_rdata[2]   output  rebuffer3659                  inv_1            inverter  70.9   FAIL
reg_rdata[3]   output  rebuffer3663                  inv_1            inverter  41.5   FAIL
reg_rdata[4]   output  rebuffer3664                  buf_2            buffer    165.8  FAIL
reg_rdata[5]   output  rebuffer3665                  buf_2            buffer    166.7  FAIL
reg_rdata[6]   output  rebuffer3666                  buf_2            buffer    203.9  FAIL
reg_rdata[7]   output  rebuffer3667                  buf_2            buffer    223.5  FAIL
reg_rdata[8]   output  rebuffer3668                  buf_2            buffer    215.3  FAIL
reg_rdata[9]   output  rebuffer3669                  buf_2            buffer    180.7  FAIL
reg_rdata[10]  output  rebuffer3637                  buf_2            buffer    192.2  FAIL
reg_rdata[11]  output  rebuffer3638                  clkbuf_1         buffer    33.0   ok
reg_rdata[12]  output  rebuffer3639                  buf_1            buffer    28.4   ok
reg_rdata[13]  output  rebuffer3640                  buf_2            buffer    196.2  FAIL
reg_rdata[14]  output  rebuffer3641                  buf_2            buffer    206.2  FAIL
reg_rdata[15]  output  rebuffer3642                  buf_2            buffer    204.7  FAIL
reg_rdata[16]  output  rebuffer3643                  buf_2            buffer    232.4  FAIL
reg_rdata[17]  output  rebuffer3644                  buf_2            buffer    228.9  FAIL
reg_rdata[18]  output  rebuffer3645                  buf_1            buffer    15.7   ok
reg_rdata[19]  output  rebuffer3646                  buf_1            buffer    14.3   ok
reg_rdata[20]  output  rebuffer3647                  buf_1            buffer    24.4   ok
reg_rdata[21]  output  rebuffer3648                  buf_1            buffer    33.1   ok
reg_rdata[22]  output  rebuffer3649                  buf_1            buffer    26.2   ok
reg_rdata[23]  output  rebuffer3651                  inv_1            inverter  29.0   FAIL
reg_rdata[24]  output  rebuffer3652                  buf_2            buffer    218.5  FAIL
reg_rdata[25]  output  rebuffer3653                  buf_2            buffer    226.2  FAIL
reg_rdata[26]  output  rebuffer3654                  buf_2            buffer    226.7  FAIL
reg_rdata[27]  output  rebuffer3655                  buf_2            buffer    224.1  FAIL
reg_rdata[28]  output  rebuffer3656                  buf_2            buffer    232.2  FAIL
reg_rdata[29]  output  rebuffer3657                  clkbuf_4         buffer    256.1  FAIL
reg_rdata[30]  output  rebuffer3660                  buf_4            buffer    262.6  FAIL
reg_rdata[31]  output  rebuffer3661                  buf_4            buffer    283.8  FAIL
reg_req        input   input276                      buf_1            buffer    751.7  FAIL
reg_rst_n      input   input277                      clkbuf_2         buffer    76.6   FAIL
reg_wdata[0]   input   input278                      buf_2            buffer    30.0   ok
reg_wdata[1]   input   antbuf19888                   buf_6            buffer    534.2  FAIL
reg_wdata[2]   input   input300                      buf_1            buffer    509.3  FAIL
reg_wdata[3]   input   antbuf20317                   buf_6            buffer    512.5  FAIL
reg_wdata[4]   input   antbuf20321                   buf_6            buffer    507.1  FAIL
reg_wdata[5]   input   antbuf20325                   buf_6            buffer    512.5  FAIL
reg_wdata[6]   input   input306                      buf_2            buffer    294.7  FAIL
reg_wdata[7]   input   input307                      clkbuf_1         buffer    496.6  FAIL
reg_wdata[8]   input   antbuf20329                   buf_6            buffer    517.0  FAIL
reg_wdata[9]   input   antbuf20333                   buf_6            buffer    508.0  FAIL
reg_wdata[10]  input   antbuf20298                   buf_6            buffer    521.0  FAIL
reg_wdata[11]  input   input280                      clkbuf_1         buffer    534.3  FAIL
reg_wdata[12]  input   input281                      clkbuf_1         buffer    545.6  FAIL
reg_wdata[13]  input   antbuf20301                   buf_6            buffer    544.5  FAIL
reg_wdata[14]  input   antbuf20305                   buf_6            buffer    506.1  FAIL
reg_wdata[15]  input   antbuf19884                   buf_6            buffer    592.1  FAIL
reg_wdata[16]  input   input285                      buf_2            buffer    392.2  FAIL
reg_wdata[17]  input   input286                      buf_1            buffer    499.9  FAIL
reg_wdata[18]  input   input287                      buf_2            buffer    403.4  FAIL
reg_wdata[19]  input   antbuf19886                   buf_6            buffer    662.1  FAIL
reg_wdata[20]  input   antbuf20309                   buf_4            buffer    447.2  FAIL
reg_wdata[21]  input   antbuf19890                   buf_6            buffer    483.0  FAIL
reg_wdata[22]  input   antbuf19892                   buf_6            buffer    703.2  FAIL
reg_wdata[23]  input   antbuf19894                   buf_6            buffer    501.3  FAIL
reg_wdata[24]  input   antbuf20313                   buf_6            buffer    574.7  FAIL
reg_wdata[25]  input   rebuffer409                   buf_2            buffer    470.2  FAIL
reg_wdata[26]  input   input296                      buf_4            buffer    250.5  FAIL
reg_wdata[27]  input   antbuf19896                   buf_6            buffer    529.0  FAIL
reg_wdata[28]  input   antbuf19898                   buf_6            buffer    554.8  FAIL
reg_wdata[29]  input   input299                      buf_2            buffer    512.5  FAIL
reg_wdata[30]  input   input301                      clkbuf_1         buffer    512.5  FAIL
reg_wdata[31]  input   input302                      clkbuf_1         buffer    386.3  FAIL
reg_we         input   input310                      clkbuf_1         buffer    103.3  FAIL
rx19_clk       input   u_line_ck/u_gate_b            and2_4           logic     360.8  clock
rx78_clk       input   rx78_clk_arm_flops            clkbuf_4         buffer    373.2  clock
scan_clk       input   u_core_ck/u_gate_scan         and2_4           logic     109.7  clock
scan_en        input   rebuffer9430                  inv_12           inverter  292.5  FAIL
scan_in[0]     input   rebuffer15475                 inv_2            inverter  277.6  FAIL
scan_in[1]     input   rebuffer15483                 inv_2            inverter  275.3  FAIL
scan_in[2]     input   scan_in_buffer_2              buf_4            buffer    24.1   ok
scan_in[3]     input   scan_in_buffer_3              buf_2            buffer    25.9   ok
scan_in[4]     input   scan_in_buffer_4              buf_2            buffer    23.2   ok
scan_in[5]     input   scan_in_buffer_5              buf_2            buffer    25.0   ok
scan_in[6]     input   scan_in_buffer_6              buf_2            buffer    21.8   ok
scan_in[7]     input   scan_in_buffer_7              buf_4            buffer    16.7   ok
scan_mode      input   input312                      clkbuf_2         buffer    54.0   FAIL
scan_out[0]    output  scan_out_buffer_0             buf_1            buffer    14.6   ok
scan_out[1]    output  scan_out_buffer_1             buf_1            buffer    16.0   ok
scan_out[2]    output  scan_out_buffer_2             buf_1            buffer    12.8   ok
scan_out[3]    output  scan_out_buffer_3             buf_1            buffer    12.4   ok
scan_out[4]    output  scan_out_buffer_4             buf_1            buffer    18.8   ok
scan_out[5]    output  scan_out_buffer_5             buf_1            buffer    20.2   ok
scan_out[6]    output  scan_out_buffer_6             buf_1            buffer    14.7   ok
scan_out[7]    output  scan_out_buffer_7             buf_1            buffer    15.6   ok
sys78_clk      input   u_core_ck/u_gate_a            and2_4           logic     123.6  clock
=============  ======  ============================  ===============  ========  =====  ======

4. Release layout R29
=====================

``make port-table`` on R29's routed DEF (``build/flow/final/adm_slice.def``)
passes and exits with 0::

    Data ports: 179, first cell over 50 um: 0 (farthest 12.4 um), not a buffer: 0, more than one cell: 0
    PASS port_table: every data port meets one buffer within 50.0 um

Every data port meets one buf_4 that ``flow/port_buffers.tcl`` placed beside
its pin and held there, at 10.5 to 12.4 um. The table below compares the two
layouts.

=====================================  =============  ============
Data ports (179)                       R16            R29
=====================================  =============  ============
first cell a buffer, alone on the net  112            179
first cell an inverter                 55             0
first cell a hold delay cell           12             0
first cell more than 50 um away        131            0
farthest first cell                    751.7 um       12.4 um
=====================================  =============  ============

The clock ports are listed in the full output but not judged. On R29
bp19_clk, rx78_clk, rx19_clk and reg_clk meet a mux arm gate (nand2_4), and
sys78_clk the arm flops' clkbuf_4. scan_clk has three loads, the scan arm's
clkbuf_16 (``scan_arm_0_trunk_0``), the core mux's scan arm gate and the reg
scan arm's delay cell (``scan_arm_reg_delay``, clkbuf_2). The check is one
of the own checks of ``make signoff``.
