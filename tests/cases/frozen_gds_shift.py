import sys

# the first boundary of a GDS shifted by one database unit, every other byte kept
source, target = sys.argv[1], sys.argv[2]
data = bytearray(open(source, "rb").read())
offset = 0
inside = False
while offset < len(data):
    length = int.from_bytes(data[offset:offset + 2], "big")
    kind = int.from_bytes(data[offset + 2:offset + 4], "big")
    if kind == 0x0800:
        inside = True
    elif kind == 0x1003 and inside:
        for point in range(offset + 4, offset + length, 8):
            x = int.from_bytes(data[point:point + 4], "big", signed=True)
            data[point:point + 4] = (x + 1).to_bytes(4, "big", signed=True)
        break
    offset += length
else:
    sys.exit(f"{source}: no boundary found")
open(target, "wb").write(data)
