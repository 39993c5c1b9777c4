The errors run sends case cut_extra ahead of case errors.

Release 2.4's parser takes each extra_bit_slice step of a slice header whole, also where the next start code begins
inside it, so a header that the stream cuts there leaves with one or two zero bytes of that start code behind it.
Case cut_extra holds nine such cuts, one at each bit phase of extra_bit_slice and one at an extra_bit_slice on a byte
boundary, and a whole header that ends right ahead of the start code. The run sends the case in file order on lane 0
from a fresh start, checks every output byte and the counters (ten syntax errors), and then goes on with case errors
as before.

diff -ruN a/tb/bronzite_tb.sv b/tb/bronzite_tb.sv
--- a/tb/bronzite_tb.sv	2026-12-24 11:14:09.365426547 +0000
+++ b/tb/bronzite_tb.sv	2026-12-24 11:14:09.660915172 +0000
@@ -2591,6 +2591,9 @@
     int program_number;
     logic [15:0] value;
 
+    // slice headers cut inside their extra_bit_slice steps, each a syntax error
+    run_case_in_full("cut_extra", 1'b0, 0);
+
     name = choose_case("errors", "");
     run_case_in_full(name, 1'b0, 0);
 
