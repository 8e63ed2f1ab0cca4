.. ----------------------------------------------------------------------------
.. sys.rst  -  system registers, SPI access and soft resets
.. ----------------------------------------------------------------------------

The system block sits at A_SYS (word address 0x0000) in the core domain. Its
registers are listed in the following table. Offsets count 32-bit words.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 8 48

   * - Offset
     - Name
     - Bits
     - Reset
     - Access
     - Description
   * - 0x00
     - ID
     - 31:0
     - 0x50544E31
     - RO
     - Device identification
   * - 0x01
     - VERSION
     - 31:0
     - 0x00010000
     - RO
     - Release 1.0
   * - 0x02
     - SCRATCH
     - 31:0
     - 0
     - RW
     - No effect
   * - 0x03
     - MGMT_ETHERTYPE
     - 15:0
     - 0x88B5
     - RW
     - EtherType of the in-band management tag, for all three lanes
   * - 0x04
     - SOFT_RESET
     - 1:0
     - 0
     - WO
     - Bit 0 resets the core domain alone, bit 1 the tx domain alone. Reads 0
   * - 0x05
     - STATUS
     - 0
     - 1
     - RO
     - PLL lock
   * - 0x06
     - IRQ_STATUS
     - 13:0
     - 0
     - W1C, RO
     - Interrupt sources, see the next table
   * - 0x07
     - IRQ_ENABLE
     - 13:0
     - 0
     - RW
     - mcu_irq_n is low while any enabled source is set
   * - 0x08
     - PHY_RESET
     - 5:0
     - 0
     - RW
     - Bits 2:0 PHYs A0 to A2, bits 5:3 PHYs B0 to B2. A set bit drives the
       PHY's reset pin low
   * - 0x09
     - LED_CTRL
     - 3:0
     - 0
     - RW
     - Bit 0 lights every LED, bit 1 darkens every LED, bit 2 hands sys_led
       to bit 3. Otherwise sys_led toggles at each rising edge of PPS. An
       LED pin is high while its LED is lit
   * - 0x0A
     - BUS_TIMEOUTS
     - 31:0
     - 0
     - RO
     - Register accesses that timed out, wraps
   * - 0x0B
     - TIMEOUT_ADDR
     - 15:0
     - 0
     - RO
     - Word address of the last access that timed out

The interrupt sources in IRQ_STATUS and IRQ_ENABLE are listed in the
following table. Event bits stay set until written with 1. An event in the
same cycle as the write that clears it stays set. PHY interrupt bits follow
the synchronized pins and are cleared at the PHY over MDIO.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Bit
     - Name
     - Access
     - Set by
   * - 0
     - BUS_TIMEOUT
     - W1C
     - A register access that no target answered within REG_TIMEOUT (64)
       core cycles
   * - 1
     - PPS
     - W1C
     - Every rising edge of PPS
   * - 2
     - MDIO_A_DONE
     - W1C
     - End of a frame on MDIO bus A
   * - 3
     - MDIO_B_DONE
     - W1C
     - End of a frame on MDIO bus B
   * - 10:8
     - PHY_INT_A
     - RO
     - a_phy_int_n[2:0] low
   * - 13:11
     - PHY_INT_B
     - RO
     - b_phy_int_n[2:0] low

**Register bus access over SPI.** Every SPI transaction becomes register
bus accesses, one at a time. A write word is written when its last bit has
been received. A read fetches the first word after the address and fetches
each following word when the MCU clocks the first bit of the word before it,
so a read of N words reads N + 1 registers. No register has a read side
effect. An access that no target acknowledges within 64 core cycles returns
0xDEADBEEF, sets BUS_TIMEOUT, counts in BUS_TIMEOUTS and records its address.
An address that no block owns reads as zero without a time-out. An
acknowledge that reaches the SPI slave in the 64th cycle after the request
is in time. At 10 MHz its data reach MISO in time for the first data bit
when it comes within 63 cycles (specification, section 13.3). The top-level and lane decoders register the request and the
acknowledge, two cycles per level, so a unit of the system block must
answer within 62 cycles of its own request and a unit of a lane within 60.

**Soft resets.** A write of SOFT_RESET raises a request that the ref domain
turns into a reset pulse of 32 ref cycles (1.28 us) for the chosen domain,
then the domain's own synchronizer releases it. A core reset also resets
the SPI slave, so the transaction that wrote the bit is cut. The core
domain is back 1.51 us after the last rising SCK edge of the write in the
unit testbench, and the MCU must wait at least 2 us after that edge before
it lowers CS_N again. A transaction whose CS_N is low when the core reset ends
is ignored until CS_N rises. One that starts in the first cycle after the
reset ends is taken normally. A tx soft reset leaves the SPI slave and every
register untouched.

**PLL and reset pin.** The tx and core domains are held in reset until the
PLL has reported lock for 64 ref cycles, and again whenever lock is lost.
The rst_n pin resets the ref domain and, through it, every other domain.

**PLL in simulation.** Without SYNTHESIS the PLL wrapper takes its outputs
from four signals that the testbench drives, each marked public_flat_rw:
palomar_top.u_pll.sim_clk_tx (125 MHz), sim_clk_txc (125 MHz, 2 ns after
sim_clk_tx), sim_clk_core (78.125 MHz, edges in the ratio 8 : 5 to
sim_clk_tx) and sim_lock.
