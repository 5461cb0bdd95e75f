# Sokoto-TMU speed grades: the core clock's period, and the budgets that do
# not scale with it, in ps. Every level's constraints take them from here.
# TMU_GRADE names the grade, from the environment or a sign-off mode's vars;
# without it, the 937.5 MHz base.
set grade [expr {[info exists ::env(TMU_GRADE)] && $::env(TMU_GRADE) ne "" ? $::env(TMU_GRADE) : "base"}]
switch -exact -- $grade {
  base {
    set clk_period 1066.7
    # any other functional port of the top: 40% of the period
    set other_port_budget [expr {0.40 * $clk_period}]
  }
  1g {
    set clk_period 1000.0
    # any other functional port of the top: the post port's 427 ps, since the
    # neighbours' delays do not shrink with the period
    set other_port_budget 427.0
  }
  default {
    error "grades: no speed grade '$grade' (base, 1g)"
  }
}
