yellowhammer-ssp interface
==========================

This document gives what is seen at the ports and registers of ``yellowhammer_ssp``. Function and pipeline are in *yellowhammer-ssp specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - clk
     - in
     - 1
     -
     - core clock, 12.8 ns
   * - rst_n
     - in
     - 1
     -
     - core reset, active low
   * - axi_clk
     - in
     - 1
     -
     - AXI clock, clk divided by 2
   * - axi_rst_n
     - in
     - 1
     -
     - AXI reset, active low
   * - afe_clk
     - in
     - 1
     -
     - AFE clock, 4 MHz, asynchronous
   * - afe_rst_n
     - in
     - 1
     -
     - AFE reset, active low
   * - afe_valid
     - in
     - 1
     - afe_clk
     - ``afe_data`` holds a word
   * - afe_data
     - in
     - 41
     - afe_clk
     - [39:0] four samples, lowest channel in [9:0]; [40] frame marker
   * - detect_valid
     - out
     - 1
     - clk
     - one-cycle strobe per detection
   * - detect_channel
     - out
     - 9
     - clk
     - channel of the detection, held until the next one
   * - event_valid
     - out
     - 1
     - clk
     - ``event_data`` holds a beat
   * - event_data
     - out
     - 32
     - clk
     - event beat
   * - event_ready
     - in
     - 1
     - clk
     - the framer takes the beat
   * - s_axi_awaddr, s_axi_awvalid, s_axi_awready
     - in, in, out
     - 12, 1, 1
     - axi_clk
     - write address
   * - s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - axi_clk
     - write data
   * - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - out, out, in
     - 2, 1, 1
     - axi_clk
     - write response
   * - s_axi_araddr, s_axi_arvalid, s_axi_arready
     - in, in, out
     - 12, 1, 1
     - axi_clk
     - read address
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - axi_clk
     - read data
   * - test_mode
     - in
     - 1
     -
     - 0 in func, 1 in shift
   * - scan_en
     - in
     - 1
     -
     - 0 in func, 1 in shift
   * - scan_in
     - in
     - 8
     -
     - scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - scan chain outputs

All outputs are driven from registers. ``detect_valid`` and ``event_valid`` are low while ``rst_n`` is in effect, ``awready``, ``wready`` and ``arready`` while ``rst_n`` or ``axi_rst_n`` is, and ``bvalid`` and ``rvalid`` while ``axi_rst_n`` is. ``axi_rst_n`` takes effect at once. ``rst_n`` takes effect in axi_clk just after the second or third axi_clk rising edge after it falls, so the ready outputs are low from the fourth, and in clk two clk edges later, so ``detect_valid`` and ``event_valid`` are low from the ninth clk rising edge. No transfer is accepted at an axi_clk edge at which the clk domain is in reset (see the specification's Resets section).

AFE ingress
-----------

A word is taken on each rising edge of ``afe_clk`` where ``afe_valid`` is high, from the third edge after ``afe_rst_n`` and ``rst_n`` are both high. Channels of a frame arrive in order, four per word, starting with a word whose bit 40 is set. Sample values are unsigned 10-bit. A frame normally has 128 words. Short and long frames are handled as the specification's ingress section says. There is no back-pressure. If the FIFO overflows, words are lost up to the next frame marker and OVERFLOW_COUNT rises.

Detect strobe
-------------

``detect_valid`` is high for exactly one clk cycle per detected sample, with the sample's channel on ``detect_channel`` in the same cycle. It follows the sample's cycle 0 by 7 clk cycles. Two detections can come in consecutive cycles.

Event stream
------------

A beat moves on a rising clk edge where ``event_valid`` and ``event_ready`` are both high. ``event_valid`` and ``event_data`` do not change while ``event_valid`` is high and ``event_ready`` is low. Every event is two beats, header first.

.. list-table:: Header beat
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - 1
   * - [30:22]
     - channel
   * - [21]
     - template index
   * - [20]
     - new template: the window filled or replaced the template
   * - [19:10]
     - distance to the nearer valid template, 1,023 when no template was valid
   * - [9:0]
     - zero

.. list-table:: Frame beat
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - 0
   * - [30:24]
     - zero
   * - [23:0]
     - frame count of the sample that closed the window

AXI4-Lite
---------

The slave accepts one write and one read at a time, and a read and a write can be in progress together. Address and data of a write may arrive in either order or together. The low two address bits are ignored. ``s_axi_wstrb`` applies per byte to configuration and staging registers. A write to a counter clears it whatever the strobes. A write to TMPL_CMD runs the command whatever the strobes. Writes to read-only registers and accesses to unlisted addresses are ignored and answered OKAY (reads return 0). Responses are OKAY except as the reset section says.

A register write takes effect in the clk domain before its write response is given. A read returns a value sampled in the clk domain after the read address was accepted.

Register map
------------

Reset values apply after ``rst_n``. ``axi_rst_n`` alone leaves every register as it is. Bits outside the listed fields read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - R
     - 0x5353_5001
     - block identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] ENABLE: detection on
   * - 0x008
     - STATUS
     - R
     - 
     - [0] state sweep running, reads 1 from the first read accepted after ``rst_n`` rises until the sweep ends; [1] template command busy
   * - 0x010
     - HP_SHIFT
     - RW
     - 6
     - [3:0] high-pass shift
   * - 0x014
     - LP_COEF
     - RW
     - 2048
     - [11:0] low-pass coefficient, 0.12 fixed point
   * - 0x018
     - NOISE_SHIFT
     - RW
     - 8
     - [3:0] noise shift
   * - 0x01C
     - THR_MULT
     - RW
     - 0x40
     - [7:0] threshold multiple of the noise, 4.4 fixed point
   * - 0x020
     - REFRACTORY
     - RW
     - 10
     - [3:0] samples blocked after a detection
   * - 0x024
     - WIN_SHIFT
     - RW
     - 6
     - [3:0] shift from ``lowpass`` to the 6-bit window sample
   * - 0x028
     - TMPL_PEAK
     - RW
     - 3
     - [2:0] peak position in a template
   * - 0x02C
     - DIST_LIMIT
     - RW
     - 200
     - [9:0] distance limit for a template update
   * - 0x030
     - AVG_SHIFT
     - RW
     - 3
     - [2:0] running-average shift
   * - 0x040
     - FRAME_COUNT
     - R, write clears
     - 0
     - [23:0] frame markers accepted
   * - 0x044
     - SAMPLE_COUNT
     - R, write clears
     - 0
     - [31:0] samples accepted by the lane
   * - 0x048
     - DETECT_COUNT
     - R, write clears
     - 0
     - [15:0] detections
   * - 0x04C
     - EVENT_COUNT
     - R, write clears
     - 0
     - [15:0] events written into the event FIFO
   * - 0x050
     - EVENT_DROP_COUNT
     - R, write clears
     - 0
     - [15:0] events dropped on a full FIFO
   * - 0x054
     - MISSED_CAPTURE_COUNT
     - R, write clears
     - 0
     - [15:0] detections with no free window
   * - 0x058
     - CLAMP_COUNT
     - R, write clears
     - 0
     - [15:0] windows whose aligned start was clamped
   * - 0x05C
     - ABORT_COUNT
     - R, write clears
     - 0
     - [15:0] open windows discarded without a match (see the specification's Capture)
   * - 0x060
     - WORD_DROP_COUNT
     - R, write clears
     - 0
     - [15:0] words discarded by the read side
   * - 0x064
     - OVERFLOW_COUNT
     - R, write clears
     - 0
     - [15:0] gap words seen after a FIFO overflow
   * - 0x080
     - TMPL_CMD
     - W
     -
     - [8:0] channel; [12] template; [16] operation (0 readback, 1 load); [20] valid bit written by a load; reads 0
   * - 0x084
     - TMPL_STATUS
     - R
     - 0
     - [2:0] template status read by the last command (valid1, valid0, older); [8] busy
   * - 0x090
     - TMPL_DATA0
     - RW
     - 0
     - template bits [31:0] (samples 0 to 4 and two bits of 5)
   * - 0x094
     - TMPL_DATA1
     - RW
     - 0
     - template bits [63:32]
   * - 0x098
     - TMPL_DATA2
     - RW
     - 0
     - template bits [95:64]

Counters wrap at their width.

FRAME_COUNT is also the frame count that events carry. Clearing it restarts the frame numbering of events.

Template access
---------------

To load a template, software writes TMPL_DATA0 to TMPL_DATA2, then TMPL_CMD with operation 1. The sequencer writes the 96 bits into template ``t`` of the channel, sets template ``t``'s valid bit to the command's valid bit, and makes the other template the older one. To read a template back, software writes TMPL_CMD with operation 0 and, once busy is clear, reads TMPL_DATA0 to TMPL_DATA2 and TMPL_STATUS. A load also returns the status as it was before the load in TMPL_STATUS [2:0]. A load leaves TMPL_DATA0 to TMPL_DATA2 as they are.

While busy is set (from the TMPL_CMD write until the command is done), a write to TMPL_CMD or TMPL_DATA0 to TMPL_DATA2 is ignored. A command normally finishes within 20 clk cycles, at most one frame (2,500 cycles) when the lane keeps the ports busy, and after the state sweep when given during it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - template load or readback on a channel whose window closes at the same time
     - The command waits until the channel is out of the pipeline and keeps it out while it runs. A spike that closes before the hold is matched and written first, and the command then sees its result. A sample of the channel that arrives during the hold waits in the FIFO. The template is never a mix of the two.
   * - template load or readback while the lane or matcher uses the macro port
     - The lane and matcher go first on the template ports and state port 0, and the command waits for a free cycle. A read of state port 1 takes one cycle from the lane, which accepts no sample in it.
   * - template command during the reset sweep
     - Waits until the sweep ends, then reads the cleared status.
   * - configuration write while samples flow
     - Takes effect from some sample between the write's acceptance and its response. Which sample is free. Each pipeline stage reads the register in its own cycle, so samples already in the pipeline when the write is accepted can take the new value.
   * - counter clear in the same cycle as an increment
     - The clear wins and that increment is lost.
   * - AXI read and write in progress together
     - Served in any order. A read of a register that is being written returns the old or the new value.
   * - event FIFO full when a window closes
     - The event is dropped and counted, and the template update still happens.
   * - all eight windows open when a detection needs one
     - The strobe is sent, nothing is captured, MISSED_CAPTURE_COUNT rises.
   * - second detection on a channel whose window is open
     - The strobe is sent, nothing is opened.
   * - short frame that skips a channel whose window is open
     - The window is discarded without a match when the first sample of the next frame reaches the capture stage, and ABORT_COUNT rises by one for it. Windows of the channels that the frame delivered go on. A later detection on the skipped channel opens a new window.
   * - rst_n during an AXI transfer
     - ``awready``, ``wready`` and ``arready`` are low from the fourth axi_clk rising edge after ``rst_n`` falls until after the release, and the clk domain enters reset two clk edges after they fall, so no transfer is accepted while it is in reset. A transfer ends with OKAY only if its done level reached the slave by the axi_clk edge after which the ready outputs fall. Every other transfer in progress, and every transfer accepted after ``rst_n`` falls, ends with SLVERR and has no effect, and reads return 0. A write of which only the address or only the data had been accepted when the ready outputs fell ends with SLVERR and has no effect, even when its other part comes after the release.
   * - axi_rst_n during an AXI transfer
     - The transfer is lost with no response. A write or command that the clk domain had made stays, the others are dropped, and none is made twice.
   * - afe_rst_n or FIFO overflow during a frame
     - Words are discarded until the next marker, and every open window is discarded when the first sample after it reaches the capture stage.

Sample code
-----------

.. code-block:: text

   write CTRL        = 0          detection off while the filters settle
   write HP_SHIFT    = 6
   write LP_COEF     = 2048
   write NOISE_SHIFT = 8
   write THR_MULT    = 0x50       5.0 x noise
   write REFRACTORY  = 10
   write DIST_LIMIT  = 200
   wait until STATUS[0] = 0       state sweep done
   wait 2,000 frames              noise estimate settles
   write CTRL        = 1

   load template 1 of channel 37:
   write TMPL_DATA0..2
   write TMPL_CMD    = (1 << 20) | (1 << 16) | (1 << 12) | 37
   wait until TMPL_STATUS[8] = 0
