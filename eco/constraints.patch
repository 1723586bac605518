The 1.06 GHz revision's constraints: the core period of 943 ps in place of 980 ps. Port budgets,
uncertainty, derates and the shift mode stay as the base's. make applies this to copies of
constraints/*.sdc in build/eco/constraints.

--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -1,7 +1,7 @@
 # Functional mode constraints
 
 # Times in ps and loads in fF, the units of the ASAP7 Liberty.
-set core_period 980
+set core_period 943
 set fabric_period 4000
 
 # Clocks
