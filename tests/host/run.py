#!/usr/bin/env python3
import os
import sys
import time
import unittest

LIMIT_SECONDS = 120


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    suite = unittest.defaultTestLoader.discover(here, pattern="test_*.py")
    start = time.time()
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    seconds = time.time() - start
    failed = len(result.failures) + len(result.errors)
    if seconds > LIMIT_SECONDS:
        print(f"host tests took {seconds:.0f} s, over the {LIMIT_SECONDS} s limit")
        failed += 1
    print(f"host tests ran in {seconds:.1f} s")
    print(f"{result.testsRun - len(result.failures) - len(result.errors)} passed, {failed} failed")
    return 1 if failed or result.testsRun == 0 else 0


if __name__ == "__main__":
    sys.exit(main())
