14. Deferral statistics defined and tested
------------------------------------------

Two of the top's mutants survived because the interface did not say what DEFERRALS and
STATUS.DEFER_MAX hold at a given cycle, so the testbench only checked that DEFERRALS grew. Mutant 27
reads lane 0's ``defer_count`` with bit 2 stuck at 0 in the compare that picks the larger of lanes 0
and 1, so STATUS.DEFER_MAX misses lane 0 in cases such as 4 entries in lane 0 and none in lane 1.
Mutant 100 drops the seed-wrap cut of
a linear copy in the dispatcher. The output stays correct, because the bytes past the wrap equal the
copy's own earlier bytes, but the op past the wrap then reads those bytes and must defer, so only
DEFERRALS changes.

The interface, section Deferral statistics, now defines both from the RTL as it stands. DEFERRALS adds
the ``defer_event`` pulses of the four lanes and includes a pulse 5 ``clk`` cycles after it, wraps at
2^32 and is cleared only by the core reset. STATUS.DEFER_MAX is the largest ``defer_count`` of the four
lanes 6 cycles late. It is a level and not a high-water mark, so it is 0 whenever the engine is idle.
The RTL agrees with this reading and was not changed.

A record's deferral count depends on how early ``F`` reaches each lane, so the testbench builds records
whose count the ordering rules fix. Each starts with a full half of literal tokens. The second half
waits for the decoder, so ``F`` stands at the half boundary before its first copy arrives, and a copy
that reads only the first half never defers. The second op of a granule whose first op is a
self-seeded run always defers. The ``chains`` run adds five such records:

* four records, one for each lane, in which that lane must defer exactly 4 copies and every other lane
  runs 24-byte copies with two remote reads each. STATUS is polled through the record, no read may
  exceed 4, and some read must return 4;
* a copy of length 10 at distance 8 at the half boundary, which gives no deferral at all.

DEFERRALS is now compared after every record in every run. It must match exactly after records with a
fixed count, and after the others (the cases, and the lane 3 record, which must give 4 to 8) the value
read becomes the new base and may only have grown.

The check ran as ``signoff run signoff/dcmp_engine.toml --only lock,design,bench,mutants,coverage -j 3``
on the RTL of commit ``7384247`` with the testbench of commit ``c1aee9c``. The draw was the same
before and after, because it depends only on the RTL's text:

::

    PASS  bench        15 of 15 items passed, 258 s
    PASS  coverage     3 of 3 items passed, 263 s
    PASS  mutants      2 of 2 items passed, 888 s
            note: survivor 23 (all): rtl/dcmp_input_port.sv:101: u_input_port.committed[1] inverted ...
            note: survivor 101 (control): rtl/dcmp_header_builder.sv:436: bit 0 of a constant inverted ...
            note: survivor 106 (control): rtl/dcmp_header_builder.sv:564: bit 11 of 'lit_limit[step - 4'd1] ...

.. list-table::
   :header-rows: 1

   * - Mutant
     - Before
     - After
   * - 27, ``rtl/dcmp_engine.sv:636``, ``defer_count_q[2]`` stuck at 0 in the lane 0 and 1 compare
     - survived
     - caught by ``test=chains``: ``STATUS.DEFER_MAX peaked at 3 with 4 copies held in lane 0 alone``
   * - 100, ``rtl/dcmp_dispatcher.sv:146``, ``seed_short`` stuck at 0 in ``copy_last``
     - survived
     - caught by ``test=chains``: ``DEFERRALS after a copy that wraps its seed at the half boundary
       (0x1c) reads 0x00000e0d, expected 0x00000e0c``
   * - all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - control logic
     - 17 of 20 (85%), 3 proved equivalent
     - 18 of 20 (90%), 3 proved equivalent

All eleven runs pass, and the ``chains`` run now takes 74 us of simulated time instead of 19 us (2.0 s
of Verilator time). Coverage is 99.46% of lines and 99.31% of branches. The three survivors left
change no output, although the check could not prove it in its time: a room-count bit that its compare
never reads, a table-count reset that every path rewrites, and bit 11 of the length-1 limit.

The margin of the DEFER_MAX check is small. With the present RTL 3 of about 810 reads return 4 in each
of the four held records, because the deferred copies wait together for only a few dozen cycles. A
change to the lanes' or the dispatcher's timing can therefore make the check fail with no fault in the
statistics, and it must then be looked at before the record is changed. Gate-level simulation with the
new records was not run, nor was the rest of the top's sign-off.
