import sys

# A copy of a timing model with one timing group of one pin taken out
source, target, pin, timing_type = sys.argv[1:5]
with open(source) as handle:
    text = handle.read()


def group_end(start):
    # Index just past the brace that closes the group opened at or after start
    depth = 0
    index = text.index("{", start)
    while True:
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1


pin_start = text.find(f'pin("{pin}")')
if pin_start < 0:
    pin_start = text.find(f"pin({pin})")
if pin_start < 0:
    print(f"damage: FAIL no pin {pin} in {source}")
    sys.exit(1)
pin_end = group_end(pin_start)
removed = None
cursor = pin_start
while True:
    start = text.find("timing()", cursor, pin_end)
    if start < 0:
        break
    end = group_end(start)
    if f"timing_type : {timing_type};" in text[start:end]:
        removed = (text.rfind("\n", 0, start) + 1, end)
        break
    cursor = end
if removed is None:
    print(f"damage: FAIL pin {pin} has no {timing_type} arc in {source}")
    sys.exit(1)

with open(target, "w") as handle:
    handle.write(text[:removed[0]] + text[removed[1]:])
print(f"damage: {target}: {timing_type} arc of {pin} removed")
