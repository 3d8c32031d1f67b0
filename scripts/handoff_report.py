"""Hand-off check reporting"""

import os
import sys


class Report:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def fail(self, text):
        self.failures.append(text)
        print(f"FAIL {text}")

    # Stop a check that cannot finish, so that it never reads as a pass
    def stop(self, text):
        print(f"FAIL {text}")
        print(f"{self.name}: could not run")
        sys.exit(1)

    def read_text(self, path):
        if not os.path.isfile(path):
            self.stop(f"{path} not found")
        with open(path) as source:
            return source.read()

    def finish(self):
        if self.failures:
            print(f"{self.name}: {len(self.failures)} failures")
            sys.exit(1)
        print(f"{self.name}: passed")
