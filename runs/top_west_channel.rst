Top global route: the west channel
==================================

The top's first global route, after its clock tree, failed with 123,473 tracks of
overflow (GRT-0116). Nearly all of it lies in the west channel, the 12 um between the die
edge and the banks, over its whole height.

.. code-block:: text

   Layer   Resource   Demand   Usage   Max H / Max V / Total
   M2        605258   163619  27.03%    12 /  0 / 10511
   M3        770829   345402  44.81%     0 / 13 / 33516
   M4        576691   210736  36.54%    10 /  0 / 11540
   M5        531022   223829  42.15%     0 /  7 / 26452
   M6        325500   114030  35.03%     9 /  0 / 10470
   M7        544846   243674  44.72%     0 /  6 / 30984
   GRT-1285: 1932 nets must cross the edge of the area from (0.0, 0.0) to (12.0, 58.7) um,
   but the router counts 924 tracks across it. Macros there: u_bank3.

Overflow by 20 um bins (x across, y up; tracks):

.. code-block:: text

       y    0-20  20-40  40-60  60-80  80-100
     160   11024   1956    976    232      2
     120    7867   2561   1514     60      1
     100   13095    550    249     24      0
      80   11971    400    312     86      0
      40   11503    233     79      0      0
       0   13383   5036      0      0      0

The crossbar and the west-edge ports (candidates, ray begin and end, distance updates)
reach the banks' command pins, which face the middle row, only through the 12 um channels:
the west channel and the channels between the rows. The banks route M1 to M6, so above
them the top has only M7, which runs vertically and loses a third of its tracks to the
shader core's bands; no horizontal layer crosses a bank.

Not judged further here. The floorplan's pin sides and the crossbar's place decide this,
not the router's settings: the channels can carry about 900 tracks across each 60 um of
height, and the banks' command, update and return buses need over 1,900.
