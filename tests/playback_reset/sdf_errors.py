#!/usr/bin/env python3
import re
import sys

# instances that the simulation takes from the partition's RTL, which has no paths to annotate
PARTITION = re.compile(r"(?:^|[\s/])u_chan[0-3](?:[\s/]|$)")
# Icarus finds no wire to a bus bit of an SRAM whose net also feeds another of its ports. The
# data, address and mask bits and the BIST port play no part in when A_MEN and A_WEN change.
SRAM_DATA_SIDE = re.compile(r"INTERCONNECT\s+\S+\s+\S*u_macro/(?:A_DIN|A_BM|A_ADDR|A_BIST_\w+)\[\d+\]\s")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: sdf_errors.py SDF LOG")
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()
    with open(sys.argv[2], errors="replace") as handle:
        log = handle.read().splitlines()

    # the instance of the cell around each line
    owner = []
    instance = ""
    for line in lines:
        match = re.search(r"\(INSTANCE\s*([^)]*)\)", line)
        if match:
            instance = match.group(1).replace("\\", "").strip()
        owner.append(instance)

    fatal = []
    partition = 0
    data_side = 0
    for entry in log:
        match = re.match(r"SDF ERROR: .*?:(\d+): (.*)", entry)
        if not match:
            if re.match(r"SDF ERROR", entry):
                fatal.append(entry)
            continue
        number = int(match.group(1))
        text = lines[number - 1].replace("\\", "") if 0 < number <= len(lines) else ""
        where = owner[number - 1] if 0 < number <= len(lines) else ""
        if PARTITION.search(where) or ("INTERCONNECT" in text and PARTITION.search(text) and where == ""):
            partition += 1
        elif SRAM_DATA_SIDE.search(text):
            data_side += 1
            print("not needed by the check: " + entry)
        else:
            fatal.append(entry)
    for entry in fatal[:10]:
        print(entry)
    print("%d SDF errors, %d of them on the partitions' RTL and %d on SRAM data, address, mask or BIST bits"
          % (len(fatal) + partition + data_side, partition, data_side))
    sys.exit(1 if fatal else 0)


if __name__ == "__main__":
    main()
