import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parents[2]


class Module:
    """A renamed copy of one RTL module, changed by exact text edits."""

    def __init__(self, name, suffix="_mutant"):
        self.name = name
        self.new_name = name + suffix
        self.text = (ROOT / "rtl" / f"{name}.sv").read_text()
        self.text, count = re.subn(rf"^module {name}\b", f"module {self.new_name}", self.text, flags=re.M)
        if count != 1:
            raise SystemExit(f"{name}: module header found {count} times")

    def replace(self, old, new):
        count = self.text.count(old)
        if count != 1:
            raise SystemExit(f"{self.name}: '{old}' found {count} times, expected once")
        self.text = self.text.replace(old, new)
        return self

    def instance_span(self, instance):
        match = re.search(rf"\b{re.escape(instance)} \((.*?)\n\s*\);", self.text, re.S)
        if match is None:
            raise SystemExit(f"{self.name}: no instance {instance}")
        return match.span(1)

    def tie(self, instance, port, value):
        """Connect one port of one instance to another expression."""
        start, end = self.instance_span(instance)
        ports = self.text[start:end]
        changed, count = re.subn(rf"\.{port}\([^()]*(\([^()]*\))?[^()]*\)", f".{port}({value})", ports)
        if count != 1:
            raise SystemExit(f"{self.name}: port {port} of {instance} found {count} times")
        self.text = self.text[:start] + changed + self.text[end:]
        return self

    def use(self, instance, module):
        """Let one instance take a changed copy of its module."""
        return self.replace(f"{module.name} {instance} (", f"{module.new_name} {instance} (")


def write(path, modules):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(module.text for module in modules))
