# deliberate test bug: one stream input of the model is an output
# =====================================================================
# views_lib_pin_turned.py : Liberty copy with one pin turned around
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]
name = "s_axis_tlast"

with open(source) as handle:
    text = handle.read()

pattern = r'(pin\("' + re.escape(name) + r'"\) \{\s*direction : )input;'
text, count = re.subn(pattern, r"\1output;", text)
if count != 1:
    sys.exit(f"views_lib_pin_turned: input pin {name} found {count} times in {source}")

with open(target, "w") as handle:
    handle.write(text)
print(f"views_lib_pin_turned: {name} is now an output")
