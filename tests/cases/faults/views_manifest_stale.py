# deliberate test bug: the abstract is not the one that the manifest hashed
# =====================================================================
# views_manifest_stale.py : manifest copy with a stale abstract hash
# =====================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]

with open(source) as handle:
    text = handle.read()

match = re.search(r"^([0-9a-f])([0-9a-f]{63})(  \S+\.lef)$", text, re.M)
if match is None:
    sys.exit(f"views_manifest_stale: no hash of the abstract in {source}")
digit = "0" if match.group(1) != "0" else "1"
text = text[:match.start()] + digit + match.group(2) + match.group(3) + text[match.end():]

with open(target, "w") as handle:
    handle.write(text)
print("views_manifest_stale: the abstract's hash changed in its first digit")
