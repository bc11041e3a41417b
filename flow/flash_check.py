#!/usr/bin/env python3
# =============================================================================
# flash_check.py : flash image against the specification's flash map
# =============================================================================
import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys

PART = "LFE5U-85F-8CABGA381"
IDCODE = 0x41113043
PREAMBLE = b"\xff\xff\xbd\xb3"
IMAGE_PAD = 256
MULTIBOOT = 1 << 20

VERIFY_ID = 0xE2
PROG_CNTRL0 = 0x22
JUMP = 0x7E
SPI_READ = 0x03

results = []


def check(condition, text):
    results.append((bool(condition), text))
    print(("pass  " if condition else "FAIL  ") + text)
    return bool(condition)


# =============================================================================
# Flash map of the specification
# =============================================================================

def flash_map(path):
    rows = {}
    jump_target = None
    with open(path, encoding="utf-8") as source:
        for line in source:
            match = re.match(r"^(0x[0-9A-Fa-f]{6}) to (0x[0-9A-Fa-f]{6})\s+(\S.*?)\s{2,}", line)
            if not match:
                continue
            first, last, content = int(match[1], 16), int(match[2], 16), match[3].strip()
            target = re.match(r"jump to (0x[0-9A-Fa-f]{6})$", content)
            if target:
                jump_target = int(target[1], 16)
                content = "jump"
            rows[content] = (first, last)
    names = {"primary image": "primary", "golden image": "golden", "second golden copy": "copy",
             "unused": "unused", "jump": "jump"}
    regions = {}
    for content, name in names.items():
        if content not in rows:
            sys.exit(f"flash_check: the flash map in {path} has no row '{content}'")
        regions[name] = rows[content]
    if jump_target is None:
        sys.exit(f"flash_check: the flash map in {path} gives no jump target")
    return regions, jump_target


# =============================================================================
# Images
# =============================================================================

def unpack(data, work):
    """Textual configuration of a bitstream, cached by content."""
    os.makedirs(work, exist_ok=True)
    digest = hashlib.sha256(data).hexdigest()[:20]
    config = os.path.join(work, digest + ".config")
    if not os.path.exists(config):
        bit = os.path.join(work, digest + ".bit")
        with open(bit, "wb") as output:
            output.write(data)
        run = subprocess.run(["ecpunpack", bit, config + ".part"], capture_output=True, text=True)
        if run.returncode != 0:
            raise RuntimeError(f"ecpunpack failed on {bit}: {run.stderr.strip()[-300:]}")
        os.replace(config + ".part", config)
        os.remove(bit)
    with open(config, encoding="utf-8") as source:
        return source.read().splitlines()


def boot_address(config):
    """Next boot address from the BOOTADDR word, 0 where the word is default."""
    for line in config:
        match = re.match(r"word: BOOTADDR ([01]{8})$", line)
        if match:
            return int(match[1], 2) << 16
    return 0


def without_boot_address(config):
    return [line for line in config if not line.startswith("word: BOOTADDR ")]


def image_header(data, name, start):
    """Checks one image's pad and header, returns its bitstream bytes."""
    pad = data[start:start + IMAGE_PAD]
    check(pad == b"\xff" * IMAGE_PAD, f"{name}: 256 erased bytes at {start:06X} before the bitstream")
    body = data[start + IMAGE_PAD:]
    check(body[:2] == b"\xff\x00" and PART.encode() in body[:256],
          f"{name}: bitstream header at {start + IMAGE_PAD:06X} names {PART}")
    preamble = body.find(PREAMBLE, 0, 512)
    if not check(preamble >= 0, f"{name}: preamble within the first 512 bytes"):
        return None

    # commands after the preamble, dummy bytes skipped
    position = preamble + len(PREAMBLE)
    idcode = control = None
    while position < 512 and (idcode is None or control is None):
        command = body[position]
        if command == 0xFF:
            position += 1
            continue
        if command == VERIFY_ID:
            idcode = int.from_bytes(body[position + 4:position + 8], "big")
        elif command == PROG_CNTRL0:
            control = int.from_bytes(body[position + 4:position + 8], "big")
        position += 4 if command not in (VERIFY_ID, PROG_CNTRL0) else 8
    check(idcode == IDCODE, f"{name}: IDCODE {idcode or 0:08X}, LFE5U-85F is {IDCODE:08X}")
    check(control is not None and control & MULTIBOOT,
          f"{name}: control register 0 {control or 0:08X} has the multi-boot bit")
    return body


def jump_command(data, first, last, target):
    region = data[first:last + 1]
    preamble = region.find(PREAMBLE)
    if not check(preamble >= 0, f"jump: preamble in {first:06X} to {last:06X}"):
        return
    position = preamble + len(PREAMBLE)
    while position < len(region) and region[position] == 0xFF:
        position += 1
    if region[position] == PROG_CNTRL0:
        position += 8
    command = region[position:position + 8]
    ok = len(command) == 8 and command[0] == JUMP and command[1:4] == b"\x00\x00\x00"
    if not check(ok, f"jump: jump command {JUMP:02X} at {first + position:06X}"):
        return
    check(command[4] == SPI_READ, f"jump: flash read opcode {command[4]:02X}, expected {SPI_READ:02X}")
    address = int.from_bytes(command[5:8], "big")
    check(address == target, f"jump: to {address:06X}, the flash map gives {target:06X}")

    # nothing else in the jump sector
    erased = region[:preamble].count(0xFF) == preamble and not region[position + 8:].rstrip(b"\xff")
    check(erased, "jump: the rest of the jump sector is erased")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check a flash image against the flash map.")
    parser.add_argument("flash")
    parser.add_argument("--primary", required=True, help="bitstream expected at the primary image")
    parser.add_argument("--golden", required=True, help="bitstream expected at the golden image and its copy")
    parser.add_argument("--spec", default="doc/spec/field_update.rst")
    parser.add_argument("--work", default="build/flash_check")
    args = parser.parse_args()

    regions, jump_target = flash_map(args.spec)
    size = regions["jump"][1] + 1
    with open(args.flash, "rb") as source:
        data = source.read()
    check(len(data) <= size, f"flash image of {len(data)} bytes fits the {size}-byte flash")

    # Bytes beyond the end of the file stay erased when it is written.
    data = data + b"\xff" * (size - len(data))

    # -- image positions and headers
    bodies = {}
    chain = {"primary": "golden", "golden": "copy", "copy": "primary"}
    for name in ("primary", "golden", "copy"):
        first, last = regions[name]
        body = image_header(data, name, first)
        if body is None:
            continue
        length = len(data[first + IMAGE_PAD:last + 1].rstrip(b"\xff"))
        check(IMAGE_PAD + length <= last + 1 - first,
              f"{name}: {length} bytes of bitstream end inside {first:06X} to {last:06X}")
        bodies[name] = data[first + IMAGE_PAD:first + IMAGE_PAD + length]
    check(regions["golden"][0] == jump_target, f"golden image at {regions['golden'][0]:06X} is the jump target")

    # -- erased and jump regions
    first, last = regions["unused"]
    check(data[first:last + 1].count(0xFF) == last + 1 - first, f"unused: {first:06X} to {last:06X} erased")
    jump_command(data, *regions["jump"], jump_target)

    # -- next boot addresses and contents, from the textual configuration
    with open(args.primary, "rb") as source:
        primary_input = source.read()
    with open(args.golden, "rb") as source:
        golden_input = source.read()
    jobs = {"primary input": primary_input, "golden input": golden_input}
    jobs.update(bodies)
    configs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        # equal contents are unpacked once (the golden image may be the primary)
        by_content, futures = {}, {}
        for name, bits in jobs.items():
            digest = hashlib.sha256(bits).hexdigest()
            if digest not in by_content:
                by_content[digest] = pool.submit(unpack, bits, args.work)
            futures[name] = by_content[digest]
        for name, future in futures.items():
            try:
                configs[name] = future.result()
            except RuntimeError as error:
                check(False, f"{name}: {error}")
    for name in bodies:
        if name not in configs:
            continue
        want = regions[chain[name]][0]
        found = boot_address(configs[name])
        check(found == want, f"{name}: next boot address {found:06X}, expected the {chain[name]} image at {want:06X}")
        source = "primary input" if name == "primary" else "golden input"
        if source in configs:
            check(without_boot_address(configs[name]) == without_boot_address(configs[source]),
                  f"{name}: configuration equal to the {source.split()[0]} bitstream apart from BOOTADDR")

    passed = sum(ok for ok, _ in results)
    print(f"flash_check: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
