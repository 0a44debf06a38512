import json
import pathlib
import re

# The top's own RTL: the partition stays a black box, so its files are left
# out, except those that the top's own files name (package, clock gate).
top = json.load(open("designs/trn_top.json"))["files"]
partition = json.load(open("designs/trn_channel.json"))["files"]
own = [name for name in top if name not in partition]
text = " ".join(pathlib.Path(name).read_text() for name in own)
shared = [name for name in partition
          if pathlib.Path(name).stem != "trn_channel"
          and re.search(r"\b%s\b" % pathlib.Path(name).stem, text)]
print(*shared, *own)
