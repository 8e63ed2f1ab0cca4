.. ----------------------------------------------------------------------------
.. recovery.rst  -  vector recovery registers
.. ----------------------------------------------------------------------------

Vector recovery
---------------

Each lane's recovery unit answers three windows of the lane: its control
registers at ``L_RECOVERY``, the receive stream table at ``L_RX_TABLE`` and
the per-handle recovery state and counters at ``L_RX_STATE``. Offsets below
are word offsets within each window.

Control registers
~~~~~~~~~~~~~~~~~

The control registers at ``L_RECOVERY`` are listed in the following table.

======  ==============  =======  ==========  ======  ===================================================
Offset  Name            Bits     Reset       Access  Description
======  ==============  =======  ==========  ======  ===================================================
0x00    CONTROL         0        0           RW      TAG_ALL, add the receive tag to every delivered frame
\       \               6:4      7           RW      PTP_CLASS, host class of gPTP frames
0x01    RESET_TIMEOUT   14:0     1000        RW      Reset timeout in ms of core clock time, 0 disables it
0x02    TABLE_COUNT     9:0      0           RW      Entries in the standby bank, 0 to 512
0x03    TABLE_SWAP      0        0           W       Write 1 to request a bank swap
\       \               0        0           RO      Swap pending
\       \               1        0           RO      Active bank
\       \               25:16    0           RO      Entries in the active bank
0x04    COUNTER_PAGE    0        0           RW      Counter page shown at state words 1 to 3
0x05    STATUS          0        0           RO      State table initialized
0x08    FRAMES_A        31:0     0           RO      Frames taken from port A
0x09    FRAMES_B        31:0     0           RO      Frames taken from port B
0x0A    FRAMES_HOST     31:0     0           RO      Frames delivered toward the host
0x0B    DISCARDS        31:0     0           RO      Frames discarded by recovery
0x0C    PTP_FRAMES      31:0     0           RO      gPTP frames taken from either port
0x0D    ERRORS          31:0     0           RO      Status records, aborted and oversize frames
======  ==============  =======  ==========  ======  ===================================================

A swap takes effect between frames, once the lookup is idle and no
looked-up frame waits for its recovery operation. The handles that a swap
releases are not reset by the unit. The MCU resets them through the state
window after the swap has completed, and every frame looked up in the old
bank has then been decided. Frames longer than 2,000 bytes without the FCS
are discarded and counted in ERRORS only.

The six lane counters share one incrementer, which serves one counter per
cycle, so a counter can move a few core cycles after its event. A read in
the same cycle as an increment returns the old value, and the increment is
kept.

Stream table
~~~~~~~~~~~~

Entry ``i`` of the standby bank occupies words ``4i`` to ``4i+3`` of
``L_RX_TABLE``. The bank must hold ``TABLE_COUNT`` entries sorted ascending
by the 60-bit key {DA, VID}. Words 0 and 1 are held until word 2 is written,
which writes the whole entry. Reads return the standby bank.

======  ======  =======  ======  ===============================
Word    Bits    Reset    Access  Description
======  ======  =======  ======  ===============================
0       31:0    \-       RW      DA[47:16]
1       31:16   \-       RW      DA[15:0]
\       11:0    \-       RW      VID (0 for untagged frames)
2       8:0     \-       RW      Handle, written with the entry
3       31:0    0        RO      Reserved
======  ======  =======  ======  ===============================

Recovery state and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Handle ``h`` occupies words ``4h`` to ``4h+3`` of ``L_RX_STATE``. Every
access is an operation of the state engine, which takes one operation at a
time, so it is ordered with the frames of that handle. A read returns the state after every frame decided
before it, and a reset applies to every frame decided after it. The
counters are 32 bits and wrap.

======  ======  ====  ======  ========================================================
Word    Bits    Page  Access  Description
======  ======  ====  ======  ========================================================
0       31      \-    RO      TakeAny
\       15:0    \-    RO      RecovSeqNum
\       31      \-    W       Write 1 to reset the handle (TakeAny set, history voided)
1       31:0    0     RO      Passed frames, out-of-order ones included
2       31:0    0     RO      Duplicates discarded
3       31:0    0     RO      Passed out of order
1       31:0    1     RO      Rogue frames discarded
2       31:0    1     RO      Tagless frames of a known stream
3       31:0    1     RO      Resets, by the timeout or by the MCU
======  ======  ====  ======  ========================================================

The state table and the counters are cleared in the first 1,536 core cycles
(19.7 us) after a core reset, and the unit takes no frame from A or B until
then. During that time a read of word 0 returns TakeAny set, other reads
return 0 and a handle reset has no further effect. The lane counters read 0
during that time as well.
