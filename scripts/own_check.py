import re
import sys
import traceback

from lane_def import CheckError


def declared_count(path, section):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"^{section}\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
    raise CheckError(f"{path} has no {section} section")


def guard(function):
    # a parse error deep in a reader still ends as a failure with the reason on one line
    try:
        sys.exit(function())
    except CheckError as error:
        print(f"FAIL: {error}")
    except Exception as error:
        place = traceback.extract_tb(error.__traceback__)[-1]
        print(f"FAIL: unreadable input ({type(error).__name__}: {error}, in {place.name})")
    sys.exit(1)
