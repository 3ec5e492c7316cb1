#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vadd_lane.h"
#include "verilated.h"

namespace {

constexpr int kLatency = 6;
constexpr int kWords = 12;

struct Start {
  uint64_t cycle;
  unsigned op;
  unsigned flag;
  uint32_t a[kWords];
  uint32_t b[kWords];
  bool check_result;
  uint32_t result[kWords];
  int flag_out;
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
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s VECTORS [SEED]\n", argv[0]);
    return 2;
  }
  std::ifstream input(argv[1]);
  if (!input) {
    std::fprintf(stderr, "add_lane: cannot open %s\n", argv[1]);
    return 2;
  }
  std::mt19937_64 rng(argc > 2 ? std::strtoull(argv[2], nullptr, 10) : 1);

  std::vector<Start> starts;
  std::string line;
  int number = 0;
  while (std::getline(input, line)) {
    number++;
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::string cycle, op, flag, a, b, result, flag_out;
    if (!(fields >> cycle >> op >> flag >> a >> b >> result >> flag_out)) {
      std::fprintf(stderr, "add_lane: unparsed line %d\n", number);
      return 2;
    }
    Start s{};
    s.cycle = std::strtoull(cycle.c_str(), nullptr, 10);
    s.op = std::strtoul(op.c_str(), nullptr, 16);
    s.flag = std::strtoul(flag.c_str(), nullptr, 10);
    s.check_result = result != "-1";
    s.flag_out = std::atoi(flag_out.c_str());
    s.line = number;
    if (!parse_hex(a, s.a) || !parse_hex(b, s.b) || (s.check_result && !parse_hex(result, s.result))) {
      std::fprintf(stderr, "add_lane: bad number on line %d\n", number);
      return 2;
    }
    starts.push_back(s);
  }
  if (starts.empty()) {
    std::fprintf(stderr, "add_lane: no vectors\n");
    return 2;
  }

  auto* lane = new Vadd_lane;
  lane->clk = 0;
  lane->rst_n = 0;
  lane->start = 0;
  lane->eval();
  for (int i = 0; i < 4; i++) {
    lane->clk = 1;
    lane->eval();
    lane->clk = 0;
    lane->eval();
  }
  lane->rst_n = 1;
  lane->eval();

  std::map<uint64_t, const Start*> due;
  size_t next = 0;
  uint64_t errors = 0, checked = 0;
  uint64_t end = starts.back().cycle + kLatency + 4;
  for (uint64_t cycle = 0; cycle <= end; cycle++) {
    // drive: the start of this cycle, or noise on every input while start is low
    if (next < starts.size() && starts[next].cycle == cycle) {
      const Start& s = starts[next++];
      lane->start = 1;
      lane->op = s.op;
      lane->flag_in = s.flag;
      for (int i = 0; i < kWords; i++) {
        lane->a[i] = s.a[i];
        lane->b[i] = s.b[i];
      }
      due[cycle + kLatency] = &s;
    } else {
      lane->start = 0;
      lane->op = rng() & 0xf;
      lane->flag_in = rng() & 1;
      for (int i = 0; i < kWords; i++) {
        lane->a[i] = static_cast<uint32_t>(rng());
        lane->b[i] = static_cast<uint32_t>(rng());
      }
    }
    lane->eval();

    // check done, result and flag in this cycle
    auto found = due.find(cycle);
    bool expect = found != due.end();
    if (lane->done != expect) {
      if (errors++ < 10)
        std::printf("cycle %llu: done=%d, expected %d\n", (unsigned long long)cycle, lane->done, expect);
    } else if (expect) {
      const Start& s = *found->second;
      checked++;
      bool bad = false;
      if (s.check_result)
        for (int i = 0; i < kWords; i++) bad |= lane->result[i] != s.result[i];
      if (s.flag_out >= 0) bad |= lane->flag_out != static_cast<unsigned>(s.flag_out);
      if (bad && errors++ < 10) {
        uint32_t got[kWords];
        for (int i = 0; i < kWords; i++) got[i] = lane->result[i];
        std::printf("line %d (op %x, start %llu): result %s flag %d, expected %s flag %d\n", s.line, s.op,
                    (unsigned long long)s.cycle, hex(got).c_str(), lane->flag_out,
                    s.check_result ? hex(s.result).c_str() : "-", s.flag_out);
      }
    }
    if (expect) due.erase(found);

    lane->clk = 1;
    lane->eval();
    lane->clk = 0;
    lane->eval();
  }
  delete lane;

  if (checked != starts.size()) {
    std::printf("add_lane: only %llu of %zu results seen\n", (unsigned long long)checked, starts.size());
    errors++;
  }
  std::printf("add_lane: %zu starts, %llu errors: %s\n", starts.size(), (unsigned long long)errors,
              errors ? "FAIL" : "PASS");
  return errors ? 1 : 0;
}
