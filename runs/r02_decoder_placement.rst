2. Decoder placement
--------------------

The first placement of the decoder missed by 1.6 ns. The worst path was not logic at all: ``scan_en``
is timed in functional mode, and the resizer had built a daisy chain of fanout buffers to its 4,471
scan-enable pins.

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_input_fifo/g_entry[2].value[34]$_DFF_P_
      555.50  555.50 ^ input external delay
      ...   24 fanout2863/Y (BUFx2_ASAP7_75t_L) ... 24 fanout2630/Y (BUFx2_ASAP7_75t_L)
     2662.56   data arrival time                 slack -1639.48 (VIOLATED)

The placement stage now keeps the resizer off ``scan_en`` and builds a two-level buffer tree by tiles
itself. In the RTL, the decoder's table entries now hold the whole bit count of a symbol (code length
plus extra bits), so the adder behind the table SRAM is off the loop's shift path, and the code-length
loop registers its symbol in its first cycle. The scan outputs are tied low in the RTL until the chains
are stitched, which removed a port-to-port path that used both port budgets.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst endpoint
   * - before
     - -1,639.5
     - -2,242,065
     - input FIFO scan-enable pins
   * - after
     - +25.9
     - 0
     - ``u_header_builder/cl_q_consume[1]``

Placed cells are 24,408 (20.3% SLVT, against the 28% limit), at 53.7% starting utilization, with no
global-route overflow (20.0% usage). Not checked yet: clock tree, routing, hold at the fast corner.

.. image:: img/dcmp_decoder_place.png
