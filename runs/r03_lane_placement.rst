3. Lane placement
-----------------

The first lane placement missed by 143 ps. Every one of the worst paths started at the copy engine's
``seed_len`` register and ran through the phase rule (modulo of the byte position by the seed length,
then a byte select) into the engine's assembled word and both writers' stored words.

::

    Startpoint: u_engine/seed_len[2]$_DFF_P_
    Endpoint: u_engine/word[6]$_DFF_P_
        18   17.37   72.46  102.25  226.96 v u_engine/u_decode/place3063/Y (BUFx3_ASAP7_75t_R)
    u_engine/word[6]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1044.09 1186.87 -142.78 (VIOLATED)

With ``DEFER_DEPTH`` at 12 the next placement was worse (-195 ps), on the same paths. The copy engine
now decodes the FIFO head and the deferred head in parallel and registers each byte's slot and source
when it takes an op, and the phase rotation is computed once per op, so the byte-merge cycle starts from
registers. No latency or stall rule changed. Synthesis slack on these paths rose from +104 to +237 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells
   * - depth 16, first RTL
     - -142.8
     - -21,188
     - 25,873 (synthesis)
   * - depth 12, first RTL
     - -195
     - -27,600
     - 24,255 (synthesis)
   * - depth 12, selects registered
     - +51.1
     - 0
     - 23,765 (placed)

The worst path is now ``scan_en`` into the deferred queue's scan-enable pins (+51 ps). Placed SLVT share
is 24.9%, starting utilization 51.9%, global-route usage 23.8% with no overflow. Not checked yet: clock
tree, routing, hold at the fast corner.

.. image:: img/dcmp_lane_place.png
