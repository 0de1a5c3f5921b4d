import re
import subprocess
import sys
import tempfile
from pathlib import Path

MULTIBOOT = 1 << 20  # bit of control register 0 that ecppack --bootaddr sets


def unpack(bitstream, folder):
    config = Path(folder) / "unpacked.config"
    try:
        result = subprocess.run(["ecpunpack", str(bitstream), str(config)],
                                capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        raise ValueError("ecpunpack is not installed")
    except subprocess.TimeoutExpired:
        raise ValueError("ecpunpack did not finish in 600 s")
    if result.returncode != 0 or not config.exists():
        reason = (result.stderr.strip().splitlines() or ["no message"])[-1]
        raise ValueError(f"ecpunpack failed on {bitstream}: {reason}")
    return result.stderr, config.read_text()


def boot_address(log, config):
    control = re.findall(r"set control reg 0 to 0x([0-9a-fA-F]{8})", log)
    if len(control) != 1:
        raise ValueError(f"{len(control)} control register writes in the bitstream, expected one")
    if not config.startswith(".device LFE5U-85F"):
        raise ValueError("the unpacked configuration is not for the LFE5U-85F")

    # The boot address word holds address bits 23:16, most significant first.
    # ecpunpack leaves the word out when it is zero.
    words = re.findall(r"^\.tile \S+:EFB1_PICB1\n(?:(?!\.tile).*\n)*?word: BOOTADDR ([01]{8})$", config, re.M)
    if len(words) > 1:
        raise ValueError(f"{len(words)} boot address words in the bitstream")
    high = int(words[0], 2) if words else 0
    return bool(int(control[0], 16) & MULTIBOOT), high << 16


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_boot_address.py BITSTREAM ADDRESS")
    bitstream = sys.argv[1]
    wanted = int(sys.argv[2], 0)

    try:
        with tempfile.TemporaryDirectory() as folder:
            log, config = unpack(bitstream, folder)
        multiboot, address = boot_address(log, config)
    except (OSError, ValueError) as error:
        print(f"check_boot_address: {error}")
        sys.exit(1)

    print(f"check_boot_address: {bitstream}: boot address 0x{address:06X}, "
          f"multi-boot {'on' if multiboot else 'off'}")
    if not multiboot or address != wanted:
        print(f"check_boot_address: expected 0x{wanted:06X} with multi-boot on")
        sys.exit(1)


if __name__ == "__main__":
    main()
