# deliberate test bug: the 800 MHz grade's constraints run clk at the 1 GHz period
# =====================================================================
# views_sdc_period_wrong.py : constraints copy with clk at 1000 ps
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
period = 1000.0

with open(source) as handle:
    text = handle.read()

clock = re.compile(r"^(create_clock -name clk -period )([0-9.]+)( .*)$", re.M)
found = clock.findall(text)
if len(found) != 1:
    sys.exit(f"views_sdc_period_wrong: {len(found)} create_clock lines for clk in {source}")
if abs(float(found[0][1]) - period) < 0.001:
    sys.exit(f"views_sdc_period_wrong: clk already runs at {period:g} ps in {source}")
text = clock.sub(lambda line: f"{line.group(1)}{period:.4f}{line.group(3)}", text)

with open(target, "w") as handle:
    handle.write(text)
print(f"views_sdc_period_wrong: clk period {float(found[0][1]):g} ps set to {period:g} ps")
