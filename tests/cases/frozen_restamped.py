import sys

# a GDS with every date field of the library and its structures changed, and
# nothing else
source, target = sys.argv[1], sys.argv[2]
data = bytearray(open(source, "rb").read())
offset = 0
stamped = 0
while offset < len(data):
    length = int.from_bytes(data[offset:offset + 2], "big")
    kind = int.from_bytes(data[offset + 2:offset + 4], "big")
    if kind in (0x0102, 0x0502):
        for field in range(offset + 4, offset + length, 2):
            data[field:field + 2] = (7).to_bytes(2, "big")
        stamped += 1
    if kind == 0x0400:
        break
    offset += length
if not stamped:
    sys.exit(f"{source}: no date fields found")
open(target, "wb").write(data)
