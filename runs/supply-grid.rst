Supply grid for the SRAMs and the channels
==========================================

The two-lane layout of d3177a3 passed sign-off with a static drop of 1.68% on
VDD and 1.78% on VSS, against the specification's 2% per rail. That limit is
shared with the top level, whose own drop from its bumps to our M9 straps
adds to ours, so 0.2% was too little to leave. The sign-off's voltage files
(``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``) showed two separate causes.

**SRAM stacks.** The worst VDD point (10.6 mV) was the observation banks
themselves. An SRAM's supply pins are M4 stripes across the macro, and the
grid reached them only where an M8 strap lay over a stripe, with one via stack
per meeting. Each stack has six cuts on V4, V6 and V7, but the kit's via rule
for V5 makes a single cut, so a stack is about 16 ohm. A 42 um bank had
about 16 such stacks per net for its 5.2 mW (Liberty power plus the 2 mW that
the limits add). The stacks are now repeated every 1.2 um along each stripe under
the M8 strap, stopping 1 um short of the macro's edges so that the signal pins
stay clear. The copies take a V4 via whose M4 pad is only as wide as the
stack's upper pads. The supply stays on M1, M2, M8 and M9, as the
specification asks.

**Channel straps.** The worst VSS point (11.2 mV) was in the channel between
``u_symbol_store/u_bank1_lo`` and ``u_bank1_hi``. The VSS strap at 113.58 um
crossed that channel's pin keep-out, so the grid stage had removed its rail
stacks over the band, and the channel's rails were fed from the strap 10 um
west. The macro columns repeat every 47.696 um, so a pitch of five strap pairs
to that period (9.54 um) puts the same straps in every channel. An offset of
2.06 um keeps every strap at least 0.47 um clear of every keep-out, and each
channel now has three straps. No stack is removed any more, and the grid
stage fails if a strap crosses a keep-out. The same check, run in the
scratch script below with the old pitch and offset, failed on six crossings,
by the straps centred at 18.58 um (both observation banks), 53.58, 113.58,
148.58 and 163.58 um.

We ranked the alternatives with a static analysis in OpenROAD of the signed-off
database, with the grid rebuilt for each setting and the sign-off's instance
powers. This script was scratch work and is not part of the flow. With the old
grid rebuilt it gave 1.80% and 1.78%, close to the sign-off's figures.

.. list-table:: Static estimate on the placement of d3177a3
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - old grid rebuilt
     - 1.80%
     - 1.78%
   * - M9 at 9.54 um
     - 1.80%
     - 1.67%
   * - M9 at 8.7 um, M7 straps over the SRAMs
     - 1.19%
     - 1.10%
   * - M9 at 9.54 um, M5 or M7 straps over the SRAMs
     - 1.12%
     - 1.10%
   * - M9 at 9.54 um, repeated SRAM stacks (chosen)
     - 1.12%
     - 1.10%

Straps on M5 or M7 over the SRAMs did as well, but the specification keeps
power to M8 and M9, so the repeated stacks were chosen. A pitch of 8.7 um
gives two straps per net to every second channel instead, but leaves the east
edge further from a VDD strap.

``make layout`` at 9168eec rebuilt every stage (settings changed), with no
router marker left. A second ``make layout`` after a comment change in the
grid script ran the grid stage again, which wrote an identical DEF, so no
later stage ran. The whole sign-off passed
(``runs/signoff-9168eec.txt``). Its deck runs on 85 of the die's 425 windows,
so we ran the ``drc`` check twice more with other draws (``--seed 2`` and
``--seed 3``), and both passed. The windows of the three draws may overlap,
so the deck has still not seen the whole die.

.. list-table:: Sign-off, before and after
   :header-rows: 1

   * - figure
     - d3177a3
     - 9168eec
   * - static drop, VDD
     - 1.68% (10.6 mV, observation banks)
     - 0.92% (5.8 mV, rows at the east edge)
   * - static drop, VSS
     - 1.78% (11.2 mV, between ``u_bank1_lo`` and ``u_bank1_hi``)
     - 1.24% (7.8 mV, between ``u_bank0_lo`` and ``u_bank0_hi``)
   * - setup, worst
     - +26.2 ps
     - +36.8 ps
   * - hold, worst
     - +9.1 ps
     - +8.9 ps
   * - cell area
     - 10,678.2 um2
     - 10,738.2 um2
   * - signal wire length
     - 566,043 um
     - 581,460 um
   * - power on the workload
     - 92.46 mW
     - 92.46 mW

The worst VSS point is now a register at x 65.7 um, y 108.0 um, in the
channel between ``u_bank0_lo`` and ``u_bank0_hi``, which holds only one VSS
strap (three straps in 14.3 um alternate between the nets). The worst VDD
point is a register of the output slice at the east edge, 8.5 um from the
last VDD strap. Neither was changed further, since both are well inside the
limit.

Not checked: the top level's own drop, which no run here has analysed; the
grid's current density, which the sign-off leaves to the project and the kit
gives no limit for; and the parts of the die outside the three DRC draws. The
static estimates come from a scratch script and are only a ranking.
