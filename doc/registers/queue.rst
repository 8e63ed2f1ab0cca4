.. ----------------------------------------------------------------------------
.. queue.rst  -  egress queue and host queue registers
.. ----------------------------------------------------------------------------

Each network port has an egress queue at P_QUEUE (port + 0x100) and each
lane a host queue at L_HOST_QUEUE (lane + 0x300), both in the core domain.
A queue is a pool of 32-byte pages shared by the eight classes, with one
frame list per class. Pages are taken as a frame is written and returned
as it is read. A frame that is refused a page is dropped whole. The
registers of both queues are listed in the following table. Offsets count
32-bit words, and unlisted offsets read zero.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 8 48

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
     - Description
   * - 0x00-0x07
     - RESERVE[c]
     - 9:0
     - 0
     - RW
     - Pages kept for class *c*. Other classes never take the last pages that a class below its reserve may still need
   * - 0x08-0x0F
     - CAP[c]
     - 9:0
     - pool
     - RW
     - Most pages class *c* may hold. Resets to the pool size (640 for a port, 512 for the host queue)
   * - 0x10-0x17
     - ADMITTED[c]
     - 31:0
     - 0
     - RO
     - Frames of class *c* admitted
   * - 0x18-0x1F
     - DROPPED[c]
     - 31:0
     - 0
     - RO
     - Frames of class *c* dropped for want of a page, counted when the page is refused
   * - 0x20-0x27
     - USED[c]
     - 9:0
     - 0
     - RO
     - Pages held by class *c*, counting the frame being written and the frame being read
   * - 0x28
     - FREE
     - 9:0
     - pool
     - RO
     - Pages free
   * - 0x29
     - PAGES
     - 9:0
     - pool
     - RO
     - Pool size in pages
   * - 0x2A
     - STATUS
     - 8:0
     - 0
     - RO
     - Bit 8 is set once the page links are initialised after a core reset. Bit 0 is the port's port_up
   * - 0x30-0x37
     - DISCARDED[c]
     - 31:0
     - 0
     - RO
     - Head frames of class *c* discarded on request: by the scheduler's window rule on a network port, and while the host MAC's port_up is low on the host queue

A page taken for class *c* must leave USED[c] at or below CAP[c]. Below
RESERVE[c] the page comes from the class's own reserve, and above it only
from pages that no unfilled reserve still claims. The reserves should sum to
less than the pool. A change of CAP[c] or RESERVE[c] applies to the pages of
class *c* taken two cycles later. The other classes see a changed reserve
within 20 cycles, because the unfilled reserves are summed by a sweep that
visits one class per cycle. Pages already held are kept.

A read of RESERVE, CAP or USED is answered when that sweep reaches the
class, within nine cycles. A counter read waits, from its second cycle, for
a cycle in which no counter of the queue is incremented. That comes within
a few cycles, because a queue counts at most one frame in two cycles.

A frame that an egress queue is reading out when the MAC's tx_up falls is
read to its end without a word reaching the MAC (specification section
3.3). Its pages stay in USED until then, and it is not counted in
DISCARDED.

The egress pool holds 20 KB (640 pages, ten EBRs) and the host pool 16 KB
(512 pages, eight EBRs). The egress pool uses two more EBRs, which hold each
page's link and frame-list entry in one 36-bit word. The host pool uses one
more, which holds them side by side in 512 x 36 mode.
A page of 32 bytes wastes at most 31 bytes of a frame. A tagged 1528-byte
frame takes 48 pages, so the egress pool holds 13 maximum frames and one
class carries line rate while one frame is read and the next written. One
page is never handed out, because the free list keeps it as its tail.

The longest closed window that a class at 60 % load survives at 1 Gb/s
without a drop depends on the frame size, because a frame occupies whole
pages. The following table gives it for the 639 pages that can be handed
out, with each frame's wire time including its FCS, preamble and gap, and
the pool empty when the window closes.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 32

   * - Frame in the core
     - Pages
     - Frames held
     - Longest closed window at 60 %
   * - 65 bytes (shortest over all sizes)
     - 3
     - 213
     - 253 us
   * - 66 bytes (64-byte host frame, tagged)
     - 3
     - 213
     - 256 us
   * - 100 bytes
     - 4
     - 159
     - 263 us
   * - 1528 bytes (1522-byte host frame, tagged)
     - 48
     - 13
     - 269 us

Every frame size therefore survives the 200 us window of the architecture's
budget at 60 % load. Pages of 64 bytes would need one EBR less per pool but
hold minimum tagged frames for only 191 us.

After a core reset a queue links its pages in one cycle each (640 or 512
cycles). A port's egress queue refuses every frame until then without
counting it. The host queue holds its writer not ready instead. RESERVE,
CAP and USED are loaded with their reset values in the first eight of
those cycles, and an access to them in that time is answered after it.
