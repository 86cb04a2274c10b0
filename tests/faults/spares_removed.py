# deliberate test bug: a copy of a DEF without its spare cells, for the utilization check
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with every spare_* component left out.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.def_file) as source:
        text = source.read()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        print("no COMPONENTS section in %s" % arguments.def_file)
        return 1
    components = re.split(r"(?<=;)\n", match.group(2))
    kept = [component for component in components if component.strip() and not component.strip().startswith("- spare_")]
    removed = len([component for component in components if component.strip()]) - len(kept)
    if not removed:
        print("no spare cell in %s" % arguments.def_file)
        return 1
    section = "COMPONENTS %d ;\n%s\n" % (len(kept), "\n".join(kept))
    with open(arguments.out, "w") as copy:
        copy.write(text[:match.start()] + section + text[match.end(2):])
    print("left out %d spare cells" % removed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
