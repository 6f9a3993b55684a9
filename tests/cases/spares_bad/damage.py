import re
import sys

# A copy of a layout with one spare removed, one resized, one spare gate's
# output wired into a logic net, one gate input taken off its tie net, one
# spare moved 2.16 um east and one spare flop's scan input tied low.
source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
nets_start = text.index("\nNETS ")
components, nets = text[:nets_start], text[nets_start:]


def damage(pattern, replacement, part, what):
    changed, count = re.subn(pattern, replacement, part, count=1, flags=re.M)
    if count != 1:
        print(f"damage: FAIL {what}: {source} does not have the expected form")
        sys.exit(1)
    return changed


# Removed
removed = "spare_g03_INVx2_0"
components = damage(rf"^\s*- {removed} .*\n", "", components, f"remove {removed}")
count = int(re.search(r"^COMPONENTS (\d+) ;", components, re.M).group(1))
components = damage(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - 1} ;", components, "component count")
nets = re.sub(rf" ?\( {removed} \S+ \)", "", nets)

# Resized
resized = "spare_g12_NAND2x1_0"
components = damage(rf"^(\s*- {resized}) NAND2x1_ASAP7_75t_L ", r"\1 NAND2x2_ASAP7_75t_L ", components,
                    f"resize {resized}")

# Moved
moved = "spare_g08_BUFx4_0"
components = damage(rf"^(\s*- {moved} .*\(\s*)(\d+)(\s+\d+\s*\))",
                    lambda match: f"{match.group(1)}{int(match.group(2)) + 2160}{match.group(3)}", components,
                    f"move {moved}")

# Floating input
floating = "spare_g30_AOI22x1_0"
nets = damage(rf" ?\( {floating} B2 \)", "", nets, f"disconnect {floating} B2")

# Output into logic
# The first net driven by a logic cell's Y output with a load on an A input
wired = "spare_g21_NOR2x1_1"
if f"( {wired} Y )" in nets:
    print(f"damage: FAIL {wired} Y is already connected in {source}")
    sys.exit(1)
nets = damage(r"^(\s*- (?!spare_)\S+ )(?=[^\n]*\( (?!spare_)\S+ Y \))(?=[^\n]*\( \S+ A \))",
              rf"\1( {wired} Y ) ", nets, f"connect {wired} Y")
logic_net = re.search(rf"^\s*- (\S+) \( {wired} Y \)", nets, re.M).group(1)

# Scan input off its chain, onto the group's tie net
unchained = "spare_g05_SDFHx1_0"
nets = damage(rf" ?\( {unchained} SI \)", "", nets, f"take {unchained} SI off its net")
nets = damage(r"^(\s*- spare_g05_tielo )", rf"\1( {unchained} SI ) ", nets, f"tie {unchained} SI")

with open(target, "w") as handle:
    handle.write(components + nets)
print(f"damage: {target}: {removed} removed, {resized} to NAND2x2, {moved} 2.16 um east, {floating} B2 floating, "
      f"{wired} Y on {logic_net}, {unchained} SI tied low")
