Top, routing
============

Run 23, the route stage on run 22's clock tree, with the stage's gate on global-route slack lowered to
-200 ps for the first full pass (``flow/dgr_top/route.tcl``). Global routing ran 50 extra iterations over two
hours and stopped::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2450953        585932           23.91%             3 /  0 / 43
   M3             4359465       1268313           29.09%             0 /  7 / 141
   M4             3612854        734498           20.33%             6 /  0 / 235
   M5             3770199        654009           17.35%             0 /  8 / 139
   M6             2723461        286383           10.52%             7 /  0 / 229
   M7             2839951        140383            4.94%             0 /  3 / 91
   Total         19756883       3669518           18.57%            16 / 18 / 878
   [ERROR GRT-0116] Global routing finished with congestion.

The congestion report's 375 regions all lie at x < 20 um, y = 240 to 300 um: the input strip between the west
core edge and the west plane memory column, level with the load port's 269 pins. Its nets are ``load_data``,
``plane_write_data``, ``u_fetch.u_write.command_data`` and, most of all, hold buffers' nets. The clock tree stage
had put 3,904 cells there, 1,831 of them hold buffers on the load port's inputs (about seven a bit: the port's
minimum input delay is 0 against the registers' mean clock arrival, and 5% OCV on 388 ps of insertion at FF adds
39 ps to what hold needs). The memories block only M1 to M4, so the port's wires can cross the column on M5 and
M6; the route stage's hook now moves every movable cell of the strip east past the column at its own height,
blocks the strip to cells and legalises the placement again before global routing. The clock's root buffer and
the macro branches that start at the clock pin stay where they are.
