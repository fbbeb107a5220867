Hawkmoth-TICAL interface specification
======================================

This document gives what is seen at the ports and registers of ``tical_top`` and its partition ``tical_lane``. The
behaviour behind them, the timing of the statistics and the derivation of every budget are in the Hawkmoth-TICAL
specification. Every synchronous port is sampled or launched on the rising edge of its clock. Budgets are input or
output delays as (min, max), counted from the mean clock arrival at the registers of the port path. Edges are the
die edges of the module.

Ports of tical_top
------------------

N is the lane, 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 11 16 17 27

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``rx_clk_N``
     - in
     - 1
     - clock
     - south, under lane N
     - 1.000 ns period
     - word clock of lane N from its CDR
   * - ``rx_hclk_N``
     - in
     - 1
     - clock
     - south, under lane N
     - 2.000 ns period
     - rx_clk_N divided by 2, within 25 ps of it at the pins
   * - ``rx_rst_n_N``
     - in
     - 1
     - none
     - south, under lane N
     - at most 1.0 ns to its synchronizers
     - reset of lane N's rx_clk and rx_hclk logic, active low
   * - ``cdr_lock_N``
     - in
     - 1
     - none
     - south, under lane N
     - at most 1.0 ns to its synchronizer
     - lane N's CDR is locked
   * - ``adc_data_N``
     - in
     - 224
     - rx_clk_N
     - south, under lane N, sub-ADC order
     - input 0.4, 0.4 ns
     - sample x_i of sub-ADC i in bits 7i+6 to 7i
   * - ``corr_data_N``
     - out
     - 256
     - rx_clk_N
     - north, above lane N, sub-ADC order
     - output 0.0, 0.5 ns
     - corrected sample y_i in bits 8i+7 to 8i, launched by the fourth rx_clk edge after the edge that captured it
   * - ``dec_data_N``
     - in
     - 192
     - rx_hclk_N
     - north, above lane N, sub-ADC order
     - input 0.9, 0.9 ns
     - decisions and error signs of two words, earlier word in bits 95 to 0
   * - ``cal_clk``
     - in
     - 1
     - clock
     - west
     - 1.250 ns period
     - calibration clock
   * - ``cal_rst_n``
     - in
     - 1
     - none
     - west
     - at most 1.0 ns to its synchronizers
     - reset of the cal_clk domain, active low
   * - ``ring_clk``
     - in
     - 1
     - clock
     - west
     - 10.0 ns period
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - west
     - at most 10.0 ns to its synchronizers
     - reset of the ring, active low
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - west
     - input 0.0, 4.5 ns
     - ring symbol data
   * - ``ring_in_frame``
     - in
     - 1
     - ring_clk
     - west
     - input 0.0, 4.5 ns
     - 1 on the first symbol of a packet
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - east
     - output 0.0, 4.5 ns
     - ring symbol data, 9 cycles after entry
   * - ``ring_out_frame``
     - out
     - 1
     - ring_clk
     - east
     - output 0.0, 4.5 ns
     - frame bit, 9 cycles after entry
   * - ``scan_clk``
     - in
     - 1
     - clock
     - west
     - 10.0 ns period
     - shift clock
   * - ``scan_en``
     - in
     - 1
     - none
     - west
     - constant in each mode
     - 1 in shift mode
   * - ``test_mode``
     - in
     - 1
     - none
     - west
     - constant in each mode
     - 1 in shift mode, selects scan_clk at every domain root
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - west
     - input 5.0, 5.0 ns in shift
     - input of chain k in bit k, to lane 0
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - east
     - output 0.0, 5.0 ns in shift
     - output of chain k in bit k, from a rising-edge retiming flop after the top's segment k

Ports of tical_lane
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 11 16 17 27

   * - Name
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``rx_clk``
     - in
     - 1
     - clock
     - south, centre
     - 1.000 ns period
     - word clock
   * - ``rx_hclk``
     - in
     - 1
     - clock
     - south, centre
     - 2.000 ns period
     - rx_clk divided by 2
   * - ``rx_rst_n``
     - in
     - 1
     - none
     - south, centre
     - at most 1.0 ns to its synchronizers
     - reset of the rx_clk and rx_hclk logic, active low
   * - ``cdr_lock``
     - in
     - 1
     - none
     - south, centre
     - at most 1.0 ns to its synchronizer
     - CDR is locked
   * - ``adc_data``
     - in
     - 224
     - rx_clk
     - south, sub-ADC order
     - input 0.05, 0.19 ns
     - as ``adc_data_N``
   * - ``corr_data``
     - out
     - 256
     - rx_clk
     - north, sub-ADC order
     - output 0.0, 0.81 ns
     - as ``corr_data_N``
   * - ``dec_data``
     - in
     - 192
     - rx_hclk
     - north, sub-ADC order
     - input 0.55, 0.71 ns
     - as ``dec_data_N``
   * - ``cal_clk``
     - in
     - 1
     - clock
     - north, west end
     - 1.250 ns period
     - calibration clock
   * - ``cal_rst_n``
     - in
     - 1
     - none
     - north, west end
     - at most 1.0 ns to its synchronizers
     - reset of the cal_clk domain, active low, also seen on rx_clk
   * - ``sum_valid``
     - out
     - 1
     - cal_clk
     - north, west end
     - output 0.0, 0.65 ns
     - the sum FIFO holds an entry
   * - ``sum_ready``
     - in
     - 1
     - cal_clk
     - north, west end
     - input 0.0, 0.65 ns
     - the top pops the head entry when ``sum_valid`` and ``sum_ready`` are both high
   * - ``sum_data``
     - out
     - 61
     - cal_clk
     - north, west end
     - output 0.0, 0.65 ns
     - head entry of the sum FIFO, shown before it is popped
   * - ``coef_valid``
     - in
     - 1
     - cal_clk
     - north, west end
     - input 0.0, 0.65 ns
     - the top offers a step entry
   * - ``coef_ready``
     - out
     - 1
     - cal_clk
     - north, west end
     - output 0.0, 0.65 ns
     - the step FIFO takes the entry when ``coef_valid`` and ``coef_ready`` are both high
   * - ``coef_data``
     - in
     - 12
     - cal_clk
     - north, west end
     - input 0.0, 0.65 ns
     - step entry
   * - ``lock_cal``
     - out
     - 1
     - cal_clk
     - north, west end
     - output 0.0, 0.65 ns
     - the lane's lock state, low while either reset is held
   * - ``ring_clk``
     - in
     - 1
     - clock
     - north, east end
     - 10.0 ns period
     - register ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - north, east end
     - at most 10.0 ns to its synchronizers
     - reset of the ring node, active low
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - west
     - input 0.0, 5.0 ns
     - ring symbols from the previous node
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - east
     - output 0.0, 5.0 ns
     - ring symbols to the next node, one cycle later
   * - ``scan_clk``
     - in
     - 1
     - clock
     - north, east end
     - 10.0 ns period
     - shift clock
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - none
     - north, east end
     - constant in each mode
     - mode selection
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - west
     - input 0.0, 6.0 ns
     - input of chain k
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - east
     - output 0.0, 4.0 ns
     - output of chain k, from a lockup latch

Entry formats
-------------

A sum entry crosses from rx_clk to cal_clk, one per 32 rx_clk cycles. Fields are packed from the top bit down.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 60
     - epoch
     - the lane's epoch in the last cycle of the frame
   * - 59
     - valid
     - 1 when the frame is not void
   * - 58:54
     - index
     - sub-ADC
   * - 53:43
     - N
     - vote count, unsigned
   * - 42:31
     - K
     - skew sum, two's complement
   * - 30:18
     - G
     - gain sum, two's complement
   * - 17:0
     - O
     - offset sum, two's complement

A step entry crosses from cal_clk to rx_clk.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 11
     - commit
     - 1 for a commit marker, whose other bits are ignored (the top sends them as 0)
   * - 10:9
     - skew step
     - step code
   * - 8:7
     - gain step
     - step code
   * - 6:5
     - offset step
     - step code
   * - 4:0
     - index
     - sub-ADC

Step codes are 2'b01 for +1, 2'b11 for -1 and 2'b00 for 0. The lane reads 2'b10 as 0, and the top never sends it.

Registers
---------

Registers are 8 bits wide and are reached over the ring. Unused bits read 0 and ignore writes. A write to a
read-only register and any access to an unlisted address return status 0x83 and change nothing. A register write
acts in the target-clock cycle of the access and shows from the next cycle.

Lane registers (nodes 1 to 8, rx_clk of the lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 13 8 8 62

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0x00
     - bit 0 enable, statistics on
   * - 0x01
     - DEC_LAG
     - RW
     - 0x00
     - bits 4:0 dec_lag. Every write is a void event, even of the same value.
   * - 0x02
     - STATUS
     - RO
     - 0x00
     - bit 0 lock (the lane's lock state), bit 1 skew_sat (the last commit saturated a skew), bit 2
       commit_rejected (sticky, cleared by a read of STATUS)
   * - 0x03
     - COMMITS
     - RO
     - 0x00
     - commits taken, mod 256
   * - 0x04
     - COEF_SEL
     - RW
     - 0x00
     - bits 4:0 sub-ADC, bit 7 bank (0 active, 1 shadow)
   * - 0x05
     - COEF_O
     - RO
     - 0x00
     - offset coefficient selected by COEF_SEL, sign-extended to 8 bits
   * - 0x06
     - COEF_G
     - RO
     - 0x00
     - gain coefficient selected by COEF_SEL, sign-extended
   * - 0x07
     - COEF_S
     - RO
     - 0x00
     - skew coefficient selected by COEF_SEL, sign-extended
   * - 0x08
     - WORD_CNT
     - RO
     - 0x00
     - bits 9 to 2 of the word counter wc

COEF_O, COEF_G and COEF_S read a copy of the selected coefficient that is refreshed in every cycle, so a read
returns the coefficient as it stood in the cycle before, and a new COEF_SEL applies from the second cycle after its
write. The copy of a shadow coefficient pauses while the bank reads a step entry or sums the skews of a commit, for
at most 33 cycles, and the shadow set does not change during a pause. Packets are too far apart for a host to see
either delay.

Top registers (node 0, cal_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 8 59

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CTRL
     - RW
     - 0x00
     - bit 0 update enable
   * - 0x01
     - UPDATE_FRAMES
     - RW
     - 0x01
     - bits 7:0, valid frames per sub-ADC before a pass. 0 reads back as 0 and acts as 1.
   * - 0x02
     - DB_OFFSET
     - RW
     - 0x08
     - bits 4:0, the offset steps when \|O\| > F << DB_OFFSET
   * - 0x03
     - DB_GAIN
     - RW
     - 0x04
     - bits 4:0, the gain steps when \|G\| > F << DB_GAIN
   * - 0x04
     - DB_SKEW
     - RW
     - 0x03
     - bits 4:0, the skew steps when \|K\| > N >> DB_SKEW
   * - 0x05
     - DBG_LANE
     - RW
     - 0x00
     - bits 2:0, lane of debug reads and of PASSES
   * - 0x06
     - DBG_ROW
     - RW
     - 0x00
     - bits 6:0. A write starts a debug read of this SRAM row of the lane that DBG_LANE holds at the write.
   * - 0x07
     - DBG_STATUS
     - RO
     - 0x00
     - bit 0 debug data valid, cleared by a write of DBG_ROW and set when the row is captured
   * - 0x08 to 0x0F
     - DBG_DATA0 to DBG_DATA7
     - RO
     - 0x00
     - byte k of the captured row at address 0x08 + k (0x08 holds bits 7:0). All eight change together.
   * - 0x10
     - LOCK
     - RO
     - 0x00
     - bit N is ``lock_cal`` of lane N
   * - 0x11
     - PASSES
     - RO
     - 0x00
     - update passes completed on lane DBG_LANE, mod 256

Register ring
-------------

Symbols are 8 data bits and a frame bit per ring_clk cycle. Idle symbols carry frame 0 and data 0. A packet is 12
symbols, and only byte 0 carries frame 1.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Byte
     - Host sends
     - Claiming node
   * - 0
     - header: bit 7 write, bits 6:3 hop, bits 2:0 0
     - every node forwards it with hop less one (mod 16) and claims the packet when it receives hop 0
   * - 1
     - register address
     - forwarded
   * - 2
     - write data, 0 for a read
     - starts the access
   * - 3 to 9
     - 0
     - forwarded unchanged (wait slots)
   * - 10
     - 0
     - read data of a successful read, 0 otherwise
   * - 11
     - 0
     - status

Nodes that do not claim a packet forward bytes 1 to 11 unchanged. Header bits 2:0 are forwarded and otherwise
ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Hop
     - Node
     - Registers
   * - 0
     - top node
     - top registers, cal_clk
   * - 1 to 8
     - lane 0 to lane 7
     - lane registers of lane hop-1, its rx_clk
   * - 9 to 15
     - none
     - the packet returns with status 0x00

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Status
     - Meaning
   * - 0x00
     - no node claimed the packet
   * - 0x80
     - done
   * - 0x81
     - busy, the node's previous handshake is still open, nothing changed
   * - 0x82
     - the target domain is in reset, nothing changed
   * - 0x83
     - no such register, nothing changed
   * - 0x84
     - timeout, no acknowledge by byte 10. The request stays raised until acknowledged or cancelled by a reset of
       the target domain.

The host must start packets at least 12 ring_clk cycles apart. A packet leaves ``ring_out`` 9 ring_clk cycles after
it entered ``ring_in``.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - SRAM port, accumulator and update pass in the same cycle
     - The accumulator is granted first. A grant covers the whole operation, so the other waits.
   * - SRAM port, an entry and the visit of the same sub-ADC
     - Whichever is granted first acts first. An entry granted first is added and read by the visit. A visit
       granted first sets the passed bit, and the entry is then dropped.
   * - SRAM port, debug read against either other requester
     - The debug read waits for both. DBG_DATA shows the row as it stood when the debug read was granted.
   * - A DBG_ROW write while a debug read is pending
     - The new request replaces the pending one, and DBG_STATUS stays 0 until the new row is captured.
   * - Sum FIFO full
     - Never in func mode, where the accumulator pops each entry within 24 cal_clk cycles, and an assertion checks
       it. Otherwise (cal_clk stopped, or shift mode) the pushed entry is lost and the top misses that frame.
   * - Sum FIFO empty
     - ``sum_valid`` is low and the accumulator idles.
   * - Step FIFO full
     - ``coef_ready`` is low and the update pass waits. The accumulator and the SRAM port are not held.
   * - Step FIFO empty
     - The coefficient bank idles.
   * - Push and pop of one FIFO in the same cycle
     - Both happen. The order is free.
   * - A commit and a frame close in the same cycle
     - The entry pushed in that cycle closes the earlier frame, carries the old epoch and is not voided by the
       commit. The commit is a void event of the frame that starts in that cycle.
   * - A commit and a DEC_LAG write in the same cycle
     - Both are void events of the same cycle. The order is free.
   * - A ring access to a domain in reset
     - Status 0x82 and nothing changes. A reset that starts after the target has acted clears the register
       anyway.
   * - A ring access during ``ring_rst_n``
     - The packet is lost and the ring sends idle symbols. An access already performed by its target stays.
   * - A ring access in the first cycle after ``ring_rst_n`` ends
     - The reset ends for the ring when each node's two-stage ``tical_reset_sync`` releases, which is the third
       ring_clk rising edge after the pin rises. A packet whose byte 0 reaches a node before that edge is lost,
       as during the reset, and one whose byte 0 reaches it at that edge or later is served normally.
       The host must therefore wait three ring_clk cycles after releasing ``ring_rst_n``.
   * - A ring access in the first cycle after a target domain's reset ends
     - Status 0x82 until the node sees the release, within three ring_clk cycles of the target's own release, and
       served normally from then on.
   * - A DEC_LAG write while statistics run
     - The new value is used from the next cycle, which is a void event. Nothing else changes.
   * - A CTRL.enable write at the lane while statistics run
     - Cycles with enable low are void events. Nothing else changes.
   * - Lock loss or a lane reset during a step sequence
     - The top abandons the pass at once and pushes no commit. Entries already in flight reach the lane while its
       lock state is still low and are discarded, a commit that the lane is still applying is abandoned, and the
       shadow set is reloaded from the active set. The next pass starts from sub-ADC 0 on fresh statistics.
   * - ``cal_rst_n`` during a step sequence
     - The top's pass is cleared, both FIFOs are cleared, and the lane discards entries and reloads its shadow set
       as for a lock loss.
   * - Lock loss during an accumulation
     - The granted operation completes and its rows are then covered by the restart mask.
   * - Writes of DB_OFFSET, DB_GAIN, DB_SKEW or UPDATE_FRAMES during a pass
     - Deadbands are read at each visit and UPDATE_FRAMES at each accepted entry, so a write applies from the next
       one. A write that raises max(UPDATE_FRAMES, 1) also clears every ready bit, so no pass starts until each
       sub-ADC holds the raised count.
   * - Top CTRL.enable cleared during a pass
     - The pass finishes, commit included. No new pass starts.
   * - A read of STATUS in the cycle that sets commit_rejected
     - The read returns the value before that cycle and the bit stays set.
   * - Reads of COEF_O, COEF_G or COEF_S against a commit
     - Each read returns the value before or after the commit edge, never a mix. A commit can fall between two
       reads.
   * - A packet to a busy node
     - Status 0x81 and nothing changes. The earlier access goes on.
   * - Back-to-back packets
     - Packets 12 or more cycles apart are served in order, also to the same node, since a handshake closes
       within 8 cycles at the specified clocks. A frame bit inside a packet ends that packet. An access it had
       started still completes, and its outcome is not reported.
