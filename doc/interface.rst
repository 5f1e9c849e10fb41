.. ============================================================================
.. interface.rst    Port and register behaviour of pimc
.. ============================================================================

======================
pimc interface
======================

1. Port timing
==============

Every input is sampled at the rising edge of ``clk`` and every output comes
from a register. A word driven in cycle t is sampled at edge t+1. The timing
seen at the ports in normal operation is given in the following table, with s
the sample's slot (section 4.1 of the specification).

.. table:: Port timing

   ==============================================  ==============================  =====================
   Event                                           Seen at the ports               Cycle
   ==============================================  ==============================  =====================
   receive sample accepted                         ``rx_valid[p]`` high            t
   residual of that sample                         ``res_valid[p]`` high           s+8, 9 to 12 after t
   configuration word accepted                     ``ref_valid[0]``, ``ref_tag``   t
   configuration takes effect                      samples with slot               t+2 or later
   alarm after a dropped sample or refused word    ``stat_alarm[p]`` high          t+2
   alarm after a missing entry                     ``stat_alarm[p]`` high          s+1
   alarm after a saturated residual (release 1.1)  ``stat_alarm[p]`` high          s+9
   start of reset (``rst_n`` low from t0)          outputs low after the clear     t0+3
   end of reset (``rst_n`` high from t1)           ``stat_ready`` high             t1+66
   ==============================================  ==============================  =====================

The input budgets are 355 ps on ``ref_*`` and 400 ps on ``rx_*`` after the
mean clock arrival at the port registers, and the output budget on ``res_*``
is 445 ps. Each port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF.

2. Registers
============

The configuration registers are written only by configuration words, whose
format and register map are given in section 7 of the specification. No
register can be read back. Their effect is seen in the residuals and the
alarms.

3. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is fixed
as shown in the following table. Where the order is free, the table says so.

.. table:: Meeting requests

   ====================================================  =====================================================================
   Case                                                  Outcome
   ====================================================  =====================================================================
   configuration word and reference samples of paths     independent: the word is not a sample of path 0, and the samples of
   1 to 3 in one cycle                                   paths 1 to 3 are accepted by their own rule
   two samples of one stream and path within four        the first is accepted, the second is dropped and raises the alarm
   cycles                                                in cycle t+2; the window counts from the accepted sample only
   configuration words in consecutive cycles             decoded in order, one a cycle; two writes of one register leave the
                                                         later value
   APPLY with samples of the path in the pipeline        samples with slot before t+2 finish with the old step, enable and
                                                         taps; samples with slot t+2 or later use the new ones
   APPLY followed at once by TAP or STEP words           the words change only the shadow set; every sample keeps the
                                                         working set of its slot, and the next APPLY copies the whole
                                                         shadow set, rewritten and unchanged values alike
   DISABLE with samples of the path in the pipeline      samples with slot before t+2 finish, bank writes included; later
                                                         samples pass through; queued and in-flight entries are discarded
   ENABLE and receive samples around it                  a sample with slot before t+2 passes through as a disabled sample; a
                                                         later one accepted before the cycle in which reference index 0 was
                                                         accepted passes through with no index; the first accepted in or
                                                         after that cycle is receive index 0
   ENABLE between a reference sample and its receive     the pairing is the same for every enabling cycle when each receive
   partner                                               sample is accepted 0 to 3 cycles after its reference partner, at
                                                         any rate; otherwise it can move with the enabling cycle
                                                         (specification section 4.1)
   DISABLE and ENABLE of one path a few cycles apart     allowed from one cycle apart; every entry of the earlier enable is
                                                         discarded, and no sample of it writes the cleared FIR history
   LOAD and a scatter write on one bank                  cannot meet: a load waits until 12 cycles after the first disabled
                                                         slot and writes in the path's own write phase, which a disabled
                                                         path leaves free
   LOAD while another load is pending                    refused, alarm of the refused word's path
   ENABLE (value 1) while a load of the path is pending  refused, alarm; the load lands as scheduled
   STAGE word while a load is pending                    refused, alarm of the path in the word's path field; the staging
                                                         register keeps its value, and the load writes the word staged
                                                         before its LOAD word
   reads and writes of one bank address in one cycle     the read returns the old word
   merge of updates of one path to one point             every update is kept: the write-back adds to the bank content just
                                                         before the write, which includes the writes of the three slots in
                                                         between
   delay-line write and prepare read                     cannot meet: writes of path p occur in slot p+1 cycles, reads in
                                                         slot p+2 cycles
   clear engine and traffic                              cannot meet: inputs are ignored until ``stat_ready`` rises after the
                                                         clear
   alarm cause and ALARM_CLEAR in one cycle              the alarm stays set
   saturated residual of slot s and ALARM_CLEAR in       release 1.1: they meet for a word in cycle s+7, and the alarm stays
   cycle t                                               set; a word in s+8 or later clears it from t+2; a word in s+6 or
                                                         earlier clears it, and the alarm rises again in s+9
   DISABLE in cycle t, then ALARM_CLEAR, with a          release 1.1: the sample finishes and raises the alarm again, up to
   saturating sample of the path in the pipeline         t+10, on the disabled path; a clear word in t+9 or later is final
   ``rst_n`` falling in mid-traffic (low from t0)        inputs of t0 and t0+1 are accepted, and outputs run on as usual
                                                         through t0+2; inputs of t0+2 are ignored; from t0+3
                                                         ``res_valid``, ``stat_ready`` and ``stat_alarm`` are low; samples
                                                         without a residual by t0+2 are lost and the banks are cleared
                                                         again after release
   ====================================================  =====================================================================

4. Reset
========

The block has one reset, ``rst_n``. A synchronizer of two plain flip-flops
passes both its edges to the internal reset two cycles late, so the block
clears at the end of the third cycle with ``rst_n`` low and the internal
reset is released at the second rising edge after ``rst_n`` rises. The first
input is accepted 66 cycles after ``rst_n`` rises, when the clear engine has
written the 64 words of each bank. The minimum length is three cycles (low
across three rising edges of ``clk``). Reset returns every configuration
register to its reset value, disables every path and clears the alarms.
