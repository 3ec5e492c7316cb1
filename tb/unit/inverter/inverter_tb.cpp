#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vinverter.h"
#include "verilated.h"

namespace {

constexpr uint64_t kLatency = 2286;
constexpr int kWords = 12;

struct Start {
  uint64_t cycle;
  uint32_t a[kWords];
  uint32_t result[kWords];
  unsigned zero;
  int line;
};

bool parse_hex(const std::string& text, uint32_t* words) {
  for (int i = 0; i < kWords; i++) words[i] = 0;
  int bit = 0;
  for (auto it = text.rbegin(); it != text.rend(); ++it, bit += 4) {
    char c = *it;
    unsigned v;
    if (c >= '0' && c <= '9') v = c - '0';
    else if (c >= 'a' && c <= 'f') v = c - 'a' + 10;
    else return false;
    if (bit >= 32 * kWords) {
      if (v != 0) return false;
      continue;
    }
    words[bit / 32] |= v << (bit % 32);
  }
  return true;
}

std::string hex(const uint32_t* words) {
  std::string out;
  char buffer[16];
  for (int i = kWords - 1; i >= 0; i--) {
    std::snprintf(buffer, sizeof buffer, "%08x", words[i]);
    out += buffer;
  }
  return out;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s VECTORS idle|gated [SEED]\n", argv[0]);
    return 2;
  }
  bool gated = std::strcmp(argv[2], "gated") == 0;
  if (!gated && std::strcmp(argv[2], "idle") != 0) {
    std::fprintf(stderr, "inverter: unknown mode %s\n", argv[2]);
    return 2;
  }
  std::mt19937_64 rng(argc > 3 ? std::strtoull(argv[3], nullptr, 10) : 1);
  std::ifstream input(argv[1]);
  if (!input) {
    std::fprintf(stderr, "inverter: cannot open %s\n", argv[1]);
    return 2;
  }

  std::vector<Start> starts;
  std::string line;
  int number = 0;
  while (std::getline(input, line)) {
    number++;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string cycle, a, result, zero;
    if (!(fields >> cycle >> a >> result >> zero)) {
      std::fprintf(stderr, "inverter: unparsed line %d\n", number);
      return 2;
    }
    Start s{};
    s.cycle = std::strtoull(cycle.c_str(), nullptr, 10);
    s.zero = std::strtoul(zero.c_str(), nullptr, 10);
    s.line = number;
    if (!parse_hex(a, s.a) || !parse_hex(result, s.result)) {
      std::fprintf(stderr, "inverter: bad number on line %d\n", number);
      return 2;
    }
    starts.push_back(s);
  }
  if (starts.empty()) {
    std::fprintf(stderr, "inverter: no vectors\n");
    return 2;
  }

  auto* unit = new Vinverter;
  unit->clk = 0;
  unit->ce = 0xf;
  unit->rst_n = 0;
  unit->start = 0;
  unit->eval();
  for (int i = 0; i < 4; i++) {
    unit->clk = 1;
    unit->eval();
    unit->clk = 0;
    unit->eval();
  }
  unit->rst_n = 1;
  unit->eval();

  std::map<uint64_t, const Start*> due;
  size_t next = 0;
  uint64_t enabled = 0, cycles = 0, idle_low = 0, busy_low = 0, errors = 0, checked = 0;
  unsigned hold = 0;
  uint64_t end = starts.back().cycle + kLatency + 4;
  while (enabled <= end) {
    // enable: low stretches while nothing is in flight, and in gated mode short drops at any time
    if (hold == 0) {
      if (due.empty() && rng() % 4 == 0) hold = 1 + rng() % 200;
      else if (gated && rng() % 16 == 0) hold = 1 + rng() % 5;
    }
    bool ce = hold == 0;
    if (hold) {
      hold--;
      (due.empty() ? idle_low : busy_low)++;
    }
    unit->ce = ce ? 0xf : 0;

    bool starting = ce && next < starts.size() && starts[next].cycle == enabled;
    if (starting) {
      const Start& s = starts[next++];
      for (int i = 0; i < kWords; i++) unit->a[i] = s.a[i];
      due[enabled + kLatency] = &s;
    } else {
      for (int i = 0; i < kWords; i++) unit->a[i] = static_cast<uint32_t>(rng());
    }
    unit->start = starting ? 1 : (ce ? 0 : rng() & 1);
    unit->eval();

    auto found = ce ? due.find(enabled) : due.end();
    bool expect = found != due.end();
    if (unit->done != expect) {
      if (errors++ < 10)
        std::printf("enabled cycle %llu (ce %d): done=%d, expected %d\n", (unsigned long long)enabled, ce,
                    unit->done, expect);
    } else if (expect) {
      const Start& s = *found->second;
      checked++;
      bool bad = unit->zero != s.zero;
      for (int i = 0; i < kWords; i++) bad |= unit->result[i] != s.result[i];
      // odd parity of each 32-bit group
      for (int i = 0; i < kWords; i++)
        bad |= ((unit->result_parity >> i) & 1) != ((__builtin_popcount(unit->result[i]) & 1) ^ 1);
      if (bad && errors++ < 10) {
        uint32_t got[kWords];
        for (int i = 0; i < kWords; i++) got[i] = unit->result[i];
        std::printf("line %d (start %llu): result %s zero %d parity %03x\n  expected %s zero %u\n", s.line,
                    (unsigned long long)s.cycle, hex(got).c_str(), unit->zero, unit->result_parity,
                    hex(s.result).c_str(), s.zero);
      }
    }
    if (expect) due.erase(found);

    unit->clk = 1;
    unit->eval();
    unit->clk = 0;
    unit->eval();
    if (ce) enabled++;
    cycles++;
  }
  delete unit;

  if (checked != starts.size()) {
    std::printf("inverter: only %llu of %zu results seen\n", (unsigned long long)checked, starts.size());
    errors++;
  }
  if (idle_low == 0 || (gated && busy_low == 0)) {
    std::printf("inverter: the enable never dropped as intended\n");
    errors++;
  }
  std::printf("inverter (%s): %zu starts, %llu cycles, enable low %llu idle and %llu in flight, %llu errors: %s\n",
              argv[2], starts.size(), (unsigned long long)cycles, (unsigned long long)idle_low,
              (unsigned long long)busy_low, (unsigned long long)errors, errors ? "FAIL" : "PASS");
  return errors ? 1 : 0;
}
