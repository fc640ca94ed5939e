import sys

source, pin, target = sys.argv[1:4]
lines = open(source).read().splitlines(keepends=True)
start = lines.index(f"  PIN {pin}\n")
end = lines.index(f"  END {pin}\n", start)
with open(target, "w") as output:
    output.writelines(lines[:start] + lines[end + 1:])
print(f"removed PIN {pin}, lines {start + 1} to {end + 1}")
