# The interrupt output register keeps its value in reset instead of going
# high, so irq_n is unknown until the first cclk edge after the release.
s/^\( *\)irq_n <= 1'b1;/\1irq_n <= irq_n;/
