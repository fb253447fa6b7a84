Jablonec-PRQ interface
======================

Jablonec-PRQ has four streaming links on core_clk, a register port and an event
link on reg_clk, and the scan pins. This document gives every port, field and
register, and the outcome wherever two requests can meet on one address or
resource. Bit ranges are inclusive, bit 0 is the least significant, and every
reserved bit is driven as 0 and ignored on input.

Ports
-----

Every input is captured by a flop and every output is driven by a flop. On the
receiving links (``pr_``, ``cq_``) a beat is transferred in a cycle in which
valid and ready are both 1 at the rising edge of core_clk. On the sending links
(``fw_``, ``rp_``, ``evt_``) the same holds, and valid with its data stays
stable until the beat is taken. The block does not need ``pr_`` and ``cq_``
beats to stay stable until they are taken.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Edge
     - Clock
     - Use
   * - ``pr_valid``, ``pr_data[127:0]``
     - in
     - west
     - core_clk
     - Page request from the translation agent
   * - ``pr_ready``
     - out
     - west
     - core_clk
     - Request accepted
   * - ``rp_valid``, ``rp_data[63:0]``
     - out
     - west
     - core_clk
     - Group response to the root port
   * - ``rp_ready``
     - in
     - west
     - core_clk
     - Root port takes the response
   * - ``fw_valid``, ``fw_addr[63:0]``, ``fw_data[255:0]``
     - out
     - east
     - core_clk
     - Descriptor write toward the coherent fabric
   * - ``fw_ready``
     - in
     - east
     - core_clk
     - Fabric takes the write
   * - ``cq_valid``, ``cq_data[95:0]``
     - in
     - east
     - core_clk
     - Guest group response from the command-queue engine
   * - ``cq_ready``
     - out
     - east
     - core_clk
     - Response accepted
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - north
     - reg_clk
     - Register access
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - north
     - reg_clk
     - Access done, read data
   * - ``evt_valid``, ``evt_data[63:0]``
     - out
     - north
     - reg_clk
     - Event record
   * - ``evt_ready``
     - in
     - north
     - reg_clk
     - Event taken
   * - ``core_clk``, ``core_rst_n``
     - in
     - north
     -
     - Core clock (0.9 GHz) and its reset, active low
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - north
     -
     - Register clock (200 MHz, asynchronous to core_clk) and its reset
   * - ``test_mode``, ``scan_en``
     - in
     - north
     -
     - Test controls, 0 in functional use
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - north
     -
     - Scan chains (chains 0 to 30 on core_clk, 31 on reg_clk)

The south edge abuts the PHY and has no signal pin.

Page request (``pr_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Host stream ID
   * - 35:16
     - PASID
   * - 87:36
     - Page address, bits 63:12 of the faulting address
   * - 96:88
     - Group index
   * - 97
     - Last request of the group
   * - 101:98
     - Access flags: read (98), write (99), execute (100), privileged (101)
   * - 102
     - PASID present, copied into the descriptor. The lookup uses bits 35:16
       whatever this bit is.
   * - 127:103
     - Reserved

Guest response (``cq_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - Guest
   * - 22:7
     - Guest device ID
   * - 42:23
     - Guest PASID
   * - 51:43
     - Group index
   * - 55:52
     - Response code
   * - 95:56
     - Reserved

Root-port response (``rp_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Host stream ID
   * - 35:16
     - PASID
   * - 44:36
     - Group index
   * - 48:45
     - Response code
   * - 49
     - Automatic: 1 when the block answered the group itself
   * - 51:50
     - Reason of an automatic response: 0 guest response, 1 ring full, 2 unmapped, 3 refused
   * - 63:52
     - Reserved

A guest response carries the guest's response code and reason 0. Automatic
responses carry code 0 (success) for ring full and refused groups, so the
device retries the access, and code 1 (invalid request) for an unmapped
request.

Descriptor write (``fw_addr``, ``fw_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fw_addr`` is the ring base plus 32 times the ring slot, so bits 4:0 are 0.
``fw_data`` is the 32-byte descriptor:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Guest device ID
   * - 35:16
     - Guest PASID
   * - 36
     - PASID present
   * - 40:37
     - Access flags, in the request's order
   * - 49:41
     - Group index
   * - 50
     - Last request of the group
   * - 58:51
     - Requests of the group so far, this one included (saturates at 255)
   * - 59
     - Phase: the inverted wrap bit of the tail that placed the descriptor
   * - 63:60
     - Reserved
   * - 115:64
     - Page address, bits 63:12
   * - 255:116
     - Reserved

The phase bit lets a guest find new descriptors without reading the tail. It is
1 on the first pass through a new ring.

Event record (``evt_data``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Cause (table below)
   * - 10:4
     - Guest (0 for cause 2)
   * - 26:11
     - Host stream ID of the request or response that raised it
   * - 35:27
     - Group index
   * - 63:36
     - Reserved

.. list-table::
   :header-rows: 1

   * - Cause
     - Raised when
   * - 0
     - A descriptor was posted to the guest's ring
   * - 1
     - A request was dropped because the guest's ring was full or disabled
   * - 2
     - A request found no reverse map entry
   * - 3
     - A request was refused because its tracker entry holds another group
   * - 4
     - A guest response was dropped as unexpected (host stream ID 0 when the
       response has no forward map entry)

Events are coalesced. Each cause and guest pair has an armed bit, which reset
sets. An event is sent only while its pair is armed, and sending it clears the
bit, so software sees the first occurrence and re-arms the pair with
``EVT_REARM`` once it has handled it. An event that finds the event queue full
is dropped and counted in ``EVT_DROPPED``, and its pair stays armed. Causes
can be masked in ``EVT_MASK`` (see Event mask). An event in the cycle of a
re-arm of its pair counts as before the re-arm. It is sent only if the pair was
armed, and the pair is left armed. Events still
queued when either reset is asserted are lost uncounted and their pairs stay
disarmed, so software re-arms every pair (bit 31 of ``EVT_REARM``) after a
reset of the register domain alone. A core reset arms every pair.

Register port
-------------

A register access starts when ``reg_req`` is 1 at a rising edge of reg_clk.
The master holds ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable until it sees ``reg_ack`` at 1, which lasts exactly one reg_clk cycle,
with the read data on ``reg_rdata`` in the same cycle. The master must drive
``reg_req`` to 0 in the cycle after ``reg_ack`` and keep it there for at least
one cycle before the next access. Accesses to registers in the reg_clk
domain, and to addresses outside 0x0100 to 0x01FF that hold no register, are
acknowledged in the second cycle: ``reg_ack`` is 1 at the second rising edge
after the edge that first sees ``reg_req``. Accesses to core registers cross
to core_clk and are acknowledged after the core has carried them out, which
takes about 12 reg_clk cycles and waits while the core domain is in reset or
sweeping its tables. Addresses are byte addresses of 32-bit registers, bits
1:0 are ignored, and a read of an address that holds no register returns 0. Write-only
registers read as 0, and ``RDATA`` bits that a table read does not fill are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - reg_clk
     - 0x5052_5130
   * - 0x0004
     - ``SCRATCH``
     - RW
     - reg_clk
     - Free for software, 0 after reset
   * - 0x0010 to 0x001C
     - ``WDATA0`` to ``WDATA3``
     - RW
     - reg_clk
     - Operand of the next table command, bits 31:0 to 127:96
   * - 0x0020 to 0x002C
     - ``RDATA0`` to ``RDATA3``
     - RO
     - reg_clk
     - Result of the last table read, bits 31:0 to 127:96
   * - 0x0100
     - ``TABLE_CMD``
     - WO
     - core_clk
     - Table command (below); reads return 0
   * - 0x0140
     - ``CNT_REQUESTS``
     - WC
     - core_clk
     - Requests taken from pr\_ into the pipeline (counted as ingest takes
       them from the skid buffer)
   * - 0x0144
     - ``CNT_POSTED``
     - WC
     - core_clk
     - Descriptors taken on fw\_
   * - 0x0148
     - ``CNT_RING_FULL``
     - WC
     - core_clk
     - Requests dropped at a full or disabled ring
   * - 0x014C
     - ``CNT_UNMAPPED``
     - WC
     - core_clk
     - Requests with no reverse map entry
   * - 0x0150
     - ``CNT_REFUSED``
     - WC
     - core_clk
     - Requests refused on a tracker collision
   * - 0x0154
     - ``CNT_RESPONSES``
     - WC
     - core_clk
     - Guest responses sent on rp\_
   * - 0x0158
     - ``CNT_UNEXPECTED``
     - WC
     - core_clk
     - Guest responses dropped as unexpected
   * - 0x015C
     - ``CNT_AUTO``
     - WC
     - core_clk
     - Automatic responses sent on rp\_
   * - 0x0160
     - ``CNT_UNMAPPED_RESP``
     - WC
     - core_clk
     - Guest responses with no forward map entry (also counted as unexpected)
   * - 0x0164
     - ``EVT_DROPPED``
     - WC
     - core_clk
     - Events dropped at a full event queue
   * - 0x0180
     - ``EVT_REARM``
     - WO
     - core_clk
     - Bits 6:0 guest, bits 11:8 cause, bit 31 re-arms every pair
   * - 0x0184
     - ``EVT_MASK``
     - RW
     - core_clk
     - Bits 4:0 mask event causes 0 to 4, bit n cause n (see Event mask).
       Bits 31:5 read 0

Counters are 32 bits wide, count on core_clk, saturate at 0xFFFF_FFFF, and
clear on a write of any value (WC). A read does not clear them. A counter is read as one value, so a read
never splits an increment. The clear takes effect one core cycle after the
access, and an increment in that cycle is kept. Counters count the event when it happens in the
pipeline (for example ``CNT_AUTO`` when the response enters the root-port queue,
``CNT_POSTED`` at the fw\_ handshake).

Event mask
~~~~~~~~~~

While bit n of ``EVT_MASK`` is 1, events of cause n are not queued or sent,
are not counted in ``EVT_DROPPED``, and leave the armed bit of their pair as it
was. Events already queued are still sent, and the counters count as before.
The mask is 0 after a core reset and is kept over a reset of the register
domain alone.

A write takes effect in the core, ahead of its acknowledge. The core takes an
access on the core_clk edge at which its agent becomes busy with it, the first
or second edge after the synchronized request toggle has moved, and the new
mask holds from the next edge on. This also holds while the core waits for the
sweep after a core reset. An event is filtered with the mask as it stands on
the edge at which the event path's input register samples it, which for cause
0 is the edge after the fw\_ handshake. An event that meets a write of its own
cause is covered in Where requests meet.

Software tells a block with ``EVT_MASK`` from one without by writing the
register and reading it back. A block without it acknowledges the write and
reads 0 at 0x0184, as at any address that holds no register. For example,
software writes 0x1F and reads the register. If it reads 0x1F, the mask is
there, and software writes the mask it wants.

Table commands
~~~~~~~~~~~~~~

A write to ``TABLE_CMD`` carries the four ``WDATA`` registers with it. The
command is acknowledged once it has taken effect in the pipeline, and a read
command has then placed its result in ``RDATA0`` to ``RDATA3``.

.. list-table::
   :header-rows: 1

   * - Bits of ``TABLE_CMD``
     - Field
   * - 3:0
     - Operation: 1 reverse map write, 2 reverse map read, 3 forward map write,
       4 forward map read, 5 ring base write, 6 ring head write, 7 ring read
   * - 15:8
     - Map index (operations 1 to 4)
   * - 17:16
     - Map way (operations 1 to 4)
   * - 30:24
     - Guest (operations 5 to 7)

Other operation codes are acknowledged and do nothing. Other bits of
``TABLE_CMD`` (7:4, 23:18 and 31), and fields that an operation does not use,
are ignored.

A map entry is 80 bits, in ``WDATA`` and ``RDATA`` bits 79:0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Reverse map entry
     - Forward map entry
   * - 0
     - Valid
     - Valid
   * - 16:1
     - Host stream ID (key)
     - 7:1 guest, 23:8 guest device ID (key)
   * - 36:17
     - PASID (key)
     - 43:24 guest PASID (key)
   * - 43:37
     - Guest (result)
     - 59:44 host stream ID (result)
   * - 59:44
     - Guest device ID (result)
     - 79:60 PASID (result)
   * - 79:60
     - Guest PASID (result)
     -

The reverse key is 36 bits and the forward key 43. The key is bits 36:1 of a
reverse entry and bits 43:1 of a forward entry, the same bits as ``pr_data``
bits 35:0 and ``cq_data`` bits 42:0. Software places an entry at
the index that the way's hash gives for its key. The key, padded with zeros to
48 bits, is cut into bytes b0 (bits 7:0) to b5 (bits 47:40), and way w has the
index XOR over j of rotl(b_j, (w * j) mod 8), where rotl rotates a byte left.
A lookup reads all four ways at that index and takes the lowest way whose entry
is valid with an equal key. An entry with the valid bit 0 never matches.

A ring is described by a base word of 58 bits. A ring base write takes it
from ``WDATA`` bits 57:0, and a ring read returns it in ``RDATA`` with the
guest's pointers:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 51:0
     - Ring base address, bits 63:12 (bits 11:0 of the base are 0)
   * - 56:52
     - log2 of the ring size in descriptors, 0 to 16 (larger values act as 16)
   * - 57
     - Enable
   * - 80:64
     - Tail (ring read only)
   * - 112:96
     - Head (ring read only)

A ring base write also sets the guest's tail and head to 0. A ring head write
takes the head from ``WDATA0`` bits 16:0 and keeps it modulo twice the ring
size. Tail and head count modulo twice the
ring size, so bit log2(size) is the wrap bit and higher bits are 0. A ring
holds ``(tail - head) mod 2*size`` descriptors and is full when that is the
size or more. A disabled ring is treated as full.

The tail of a ring read covers posted descriptors only. The read is taken in
the ring stage, and it is acknowledged only after every descriptor that the
tail counts has completed its fw\_ handshake, so a guest that reads the tail
and then reads memory below it finds every descriptor written.

Event link
----------

``evt_valid`` and ``evt_data`` come from a register on reg_clk that takes the
next record while it is empty or ``evt_ready`` is 1. With ``evt_ready`` at 0
the block keeps 13 events (four in the event queue, eight in the clock-crossing
FIFO behind it and one in the output register) and drops later ones. Events
leave in the order in which they were raised.

Where requests meet
-------------------

The outcome of every case in which two requests can meet on one address or
resource is given here. Where the order is free, the block may take either.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two requests of one group back to back
     - Both update the same tracker entry in order. The second sees the first's
       count, and the descriptors leave in request order.
   * - A guest response meets its group's last request in flight
     - The response waits in the hold queue and retries until the last request
       has been posted on fw\_, then closes the group and goes to rp\_. It never
       leaves ahead of the last request's descriptor.
   * - Map write under traffic
     - The write takes one cycle of the lookup stage. Requests before it use the
       old entry, requests after it the new one. Which side a request falls on
       is free.
   * - Ring base or head write under traffic
     - The write takes one cycle of the ring stage, between two requests. The
       full check of every later request uses the new value; an earlier request
       used the old one. Which side a request falls on is free.
   * - Head write against the full check of the same guest
     - A request after the head write sees the new head; no full check uses a
       head older than the last acknowledged head write.
   * - Two groups on one tracker entry
     - The live group keeps the entry. A request of the other group is refused:
       it is never written into the entry, a non-last request is dropped and
       counted, and a last request is answered at once with an automatic
       response (reason 3). Later requests of the refused group may open the
       entry once it is free. A request of the other group falls before or
       after the close that ends the live group (its guest response or its
       automatic close), which is free. If the response of that close
       completed its rp\_ handshake before the request's pr\_ handshake, the
       request finds the entry free, unless a request ahead of it has opened
       the entry since. Two groups share an entry when their group
       indices XORed with the folded host stream ID agree. The fold is
       ``stream[10:0] ^ stream[15:11]`` over 2,048 entries in the base and
       ``stream[9:0] ^ stream[15:10]`` over 1,024 entries in the eight-bank
       derivative, so the two refuse different pairs of groups (for example
       stream 0x0000 with group 0x001 against stream 0x0400 with group 0x000,
       which collide only in the derivative).
   * - Guest response to an unknown, open or closed group
     - Dropped, counted as unexpected, and reported as cause 4. A response for a
       group whose last request has not been received is unexpected.
   * - Duplicate guest response
     - The first closes the group and is sent; the second finds the entry free
       and is dropped as unexpected.
   * - Last request dropped at a full ring
     - The group is closed by an automatic close, and the one automatic response
       (reason 1) leaves after the close is written. A guest response that
       arrives first is held until then, and is then dropped as unexpected.
   * - A request of a group whose last request still waits for its automatic
       close (ring full, or over quota in the final drop)
     - Refused as a request after the last while the entry holds the group, as
       on a tracker collision. Once the close has freed the entry, the request
       opens a new group. Which side a request falls on is free.
   * - Unmapped last request
     - Answered at once with an automatic response (reason 2, invalid request).
       The tracker entry is freed if it held that group.
   * - Responses blocked by requests to one bank
     - A response that has waited 8 cycles for its bank makes ingest hold back
       one request, so it reaches the bank within 16 cycles of arriving there.
   * - ``EVT_MASK`` write against an event of a cause that it changes
     - An event that happens in the pipeline before the write's ``reg_ack`` is
       filtered with the old or the new mask, which is free. Every event after
       the acknowledge sees the new mask.

Final drop
----------

The final drop adds per-guest quotas of open page groups. Everything above
holds for it too, with the additions below. Software can tell the two
revisions apart by ``ID``, which reads 0x5052_5131 in the final drop.

Each guest has a count of its open groups and a limit. The count rises by one
when a request opens a group for the guest, and falls by one when such a group
is closed: by its guest response, by the automatic close of a last request
dropped at a full ring, or by an unmapped last request that frees its entry.
A group is counted for the guest that opened it, even if its stream is moved
to another guest before it closes. A core reset clears every count. A limit of
0 means no quota, and every limit is 0 after a core reset and after a ring
base write. A ring base write keeps the guest's count, because its open groups
still close.

A request that would open a group while its guest's count is at or above a
limit other than 0 is over quota, and its whole group is refused:

- Every request of the group is dropped, counted in ``CNT_QUOTA`` and raises
  event cause 5. None is counted in ``CNT_RING_FULL``, ``CNT_REFUSED`` or the
  guest's count.
- The group's last request gets the one automatic response (reason 3, code 0,
  so the device retries) after the group's tracker entry is freed. If the
  opening request is itself the last, that is its own response.
- While the entry holds the refused group, a request of another group is
  refused as on any tracker collision, and a guest response for the refused
  group is dropped as unexpected.

The count that an opening request is checked against includes every group
opened by an earlier request and every close whose root-port response has
completed its rp\_ handshake before the request's pr\_ handshake. Closes
after that may or may not be included.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Name
     - Access
     - Domain
     - Contents
   * - 0x0168
     - ``CNT_QUOTA``
     - WC
     - core_clk
     - Requests dropped over their guest's quota

.. list-table::
   :header-rows: 1

   * - Table command, event or field
     - Final drop
   * - ``TABLE_CMD`` operation 8
     - Quota write: the limit of the guest in bits 30:24 from ``WDATA0`` bits
       11:0. It takes effect in the ring stage as a head write does, and keeps
       the guest's count, tail and head.
   * - Ring read (operation 7)
     - Also returns the limit in ``RDATA`` bits 92:81 and the guest's count in
       bits 124:113, both as of the read.
   * - Event cause 5
     - A request was dropped over its guest's quota.
   * - ``EVT_MASK``
     - Bits 5:0, bit 5 masking cause 5. Bits 31:6 read 0.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Quota write under traffic
     - As a head write: the check of every later request uses the new limit,
       an earlier request used the old one. Which side a request falls on is
       free.
   * - A close of the guest's group against an opening request
     - The close is included if its response completed the rp\_ handshake
       before the request's pr\_ handshake. Otherwise either outcome is
       allowed.
   * - A limit lowered below the count
     - Open groups are kept and close normally. Opening requests are refused
       until the count has fallen below the limit.
   * - A request of a refused group with no reverse map entry
     - Unmapped as any other (``CNT_UNMAPPED``, cause 2), and the group stays
       refused. An unmapped last request frees the entry and gets the one
       response, with reason 2. The count does not change.
   * - A refused group whose stream is moved to another guest
     - Still refused. Its requests count in ``CNT_QUOTA`` and raise cause 5 for
       the guest that the stream maps to when they arrive, and its last request
       gets the reason 3 response. Neither guest's count changes.
   * - A new group on the entry that an unmapped last request freed from a
       refused group
     - Checked against its guest's count and limit alone, like any opening
       request.
