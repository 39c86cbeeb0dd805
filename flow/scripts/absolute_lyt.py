#!/usr/bin/env python3
"""Copy a KLayout technology file with its LEF paths made absolute.

The flow's technology file names its LEFs relative to the flow's results
folder, and a DEF streamed from another folder would lose its vias.
"""
import re
import sys
from pathlib import Path

source, base, target = sys.argv[1:4]
text = Path(source).read_text()
text = re.sub(r"<lef-files>([^<]+)</lef-files>",
              lambda match: f"<lef-files>{(Path(base) / match.group(1)).resolve()}</lef-files>", text)
Path(target).write_text(text)
