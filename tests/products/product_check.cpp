// ----------------------------------------------------------------------------
// product_check.cpp : product against exact wide arithmetic
// ----------------------------------------------------------------------------
#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vproduct_bench.h"
#include "verilated.h"

typedef __int128 wide;

// ============================================================================
// Operands
// ============================================================================

static const int MAX_TERMS = 4;

struct Shape {
  int a_width;
  int b_width;
  int terms;
  unsigned subtract;
  int result_lsb;
  int result_width;
  int stages;
};

struct Operands {
  uint64_t a[MAX_TERMS];
  uint64_t b[MAX_TERMS];
};

enum Kind { CORNER, RANDOM, STALL, FILL, KINDS };
static const char* const KIND_NAMES[KINDS] = {"corner", "random", "stall", "fill"};

static uint64_t low_mask(int width) {
  return width >= 64 ? ~0ull : (1ull << width) - 1;
}

static int64_t to_signed(uint64_t value, int width) {
  uint64_t sign = 1ull << (width - 1);
  value &= low_mask(width);
  return (int64_t)((value ^ sign) - sign);
}

static wide exact_sum(const Shape& shape, const Operands& operands) {
  wide sum = 0;
  for (int t = 0; t < shape.terms; t++) {
    wide product = (wide)to_signed(operands.a[t], shape.a_width) * (wide)to_signed(operands.b[t], shape.b_width);
    sum += ((shape.subtract >> t) & 1) ? -product : product;
  }
  return sum;
}

static uint64_t expected_result(const Shape& shape, const Operands& operands) {
  return (uint64_t)(exact_sum(shape, operands) >> shape.result_lsb) & low_mask(shape.result_width);
}

// ============================================================================
// Random numbers
// ============================================================================

// xoshiro256** seeded through splitmix64, so a seed gives the same run on
// every compiler and library
class Random {
 public:
  explicit Random(uint64_t seed) {
    for (uint64_t& word : state_) {
      seed += 0x9e3779b97f4a7c15ull;
      uint64_t z = seed;
      z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
      z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
      word = z ^ (z >> 31);
    }
  }

  uint64_t next() {
    uint64_t result = rotate(state_[1] * 5, 7) * 9;
    uint64_t t = state_[1] << 17;
    state_[2] ^= state_[0];
    state_[3] ^= state_[1];
    state_[1] ^= state_[2];
    state_[0] ^= state_[3];
    state_[2] ^= t;
    state_[3] = rotate(state_[3], 45);
    return result;
  }

  uint64_t below(uint64_t limit) { return next() % limit; }
  bool chance(unsigned percent) { return below(100) < percent; }

 private:
  static uint64_t rotate(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }
  uint64_t state_[4];
};

static uint64_t corner_value(int index, int width) {
  switch (index) {
    case 0: return 0;
    case 1: return 1;
    case 2: return low_mask(width);
    case 3: return low_mask(width - 1);
    default: return 1ull << (width - 1);
  }
}
static const int CORNERS = 5;

// Mixed operand shapes: uniform, short sign-extended, long runs of equal bits
// and near-corner values
static uint64_t random_operand(Random& random, int width) {
  uint64_t mask = low_mask(width);
  unsigned pick = random.below(100);

  if (pick < 50)
    return random.next() & mask;

  if (pick < 70) {
    int length = 1 + random.below(width);
    return (uint64_t)to_signed(random.next(), length) & mask;
  }

  if (pick < 85) {
    uint64_t value = 0;
    int bit = random.below(2);
    for (int i = 0; i < width; i++) {
      if (random.below(8) == 0)
        bit ^= 1;
      value |= (uint64_t)bit << i;
    }
    return value;
  }

  uint64_t value = corner_value(random.below(CORNERS), width);
  switch (random.below(3)) {
    case 0: return (value + 1 + random.below(4)) & mask;
    case 1: return (value - 1 - random.below(4)) & mask;
    default: return (value ^ (1ull << random.below(width))) & mask;
  }
}

// ============================================================================
// Corner vectors
// ============================================================================

struct DigitCoverage {
  unsigned long long seen[2][5];  // operand (a, b) by digit value -2..2
  int positions[2];
  std::vector<std::string> unreachable;
};

static int booth_digit(uint64_t value, int width, int j) {
  auto bit = [&](int i) -> int { return i < 0 ? 0 : (int)((value >> (i < width ? i : width - 1)) & 1); };
  return -2 * bit(2 * j + 1) + bit(2 * j) + bit(2 * j - 1);
}

// Radix-4 digit j of a value is -2*x[2j+1] + x[2j] + x[2j-1], with x[-1] = 0
// and x sign-extended above the width. Each of the eight bit groups is placed
// at every digit; a group that x[-1] or the sign extension rules out is
// skipped, and a digit value left with no group is reported.
static void digit_corners(const Shape& shape, Random& random, int operand, std::vector<Operands>& out,
                          DigitCoverage& coverage) {
  int width = operand == 0 ? shape.a_width : shape.b_width;
  int other_width = operand == 0 ? shape.b_width : shape.a_width;
  int positions = (width + 1) / 2;
  coverage.positions[operand] = positions;

  for (int j = 0; j < positions; j++) {
    bool reached[5] = {false, false, false, false, false};

    for (unsigned group = 0; group < 8; group++) {
      int high = (group >> 2) & 1, middle = (group >> 1) & 1, low = group & 1;
      if (j == 0 && low)
        continue;
      if (2 * j + 1 >= width && high != middle)
        continue;
      int digit = -2 * high + middle + low;
      reached[digit + 2] = true;

      for (int term = 0; term < shape.terms; term++) {
        for (int corner = 0; corner < CORNERS; corner++) {
          for (int background = 0; background < 8; background++) {
            uint64_t value = background == 0 ? 0 : background == 1 ? ~0ull : random.next();
            value &= ~((7ull << (2 * j)) >> 1);
            value |= ((uint64_t)(high << 2 | middle << 1 | low) << (2 * j)) >> 1;
            if (2 * j + 1 >= width)
              value = (uint64_t)to_signed(value, width);
            value &= low_mask(width);
            if (booth_digit(value, width, j) != digit) {
              fprintf(stderr, "product_check: digit %d of 0x%" PRIx64 " is not %d\n", j, value, digit);
              exit(2);
            }

            Operands operands = {};
            for (int t = 0; t < shape.terms; t++) {
              operands.a[t] = background == 0 ? 0 : random.next() & low_mask(shape.a_width);
              operands.b[t] = background == 0 ? 0 : random.next() & low_mask(shape.b_width);
            }
            uint64_t other = corner_value(corner, other_width);
            operands.a[term] = operand == 0 ? value : other;
            operands.b[term] = operand == 0 ? other : value;
            out.push_back(operands);
            coverage.seen[operand][digit + 2]++;
          }
        }
      }
    }

    for (int d = 0; d < 5; d++)
      if (!reached[d])
        coverage.unreachable.push_back(std::string(operand == 0 ? "a" : "b") + " digit " + std::to_string(j) +
                                       " value " + std::to_string(d - 2));
  }
}

static std::vector<Operands> corner_vectors(const Shape& shape, Random& random, DigitCoverage& coverage) {
  std::vector<Operands> out;

  // every corner of every operand of every term, crossed
  int operands_count = 2 * shape.terms;
  long combinations = 1;
  for (int i = 0; i < operands_count; i++)
    combinations *= CORNERS;
  for (long index = 0; index < combinations; index++) {
    Operands operands = {};
    long rest = index;
    for (int t = 0; t < shape.terms; t++) {
      operands.a[t] = corner_value(rest % CORNERS, shape.a_width);
      rest /= CORNERS;
      operands.b[t] = corner_value(rest % CORNERS, shape.b_width);
      rest /= CORNERS;
    }
    out.push_back(operands);
  }

  // digits of b against corners of a, then the reverse
  memset(&coverage.seen, 0, sizeof coverage.seen);
  digit_corners(shape, random, 1, out, coverage);
  digit_corners(shape, random, 0, out, coverage);
  return out;
}

// ============================================================================
// Bench
// ============================================================================

class Bench {
 public:
  Bench(VerilatedContext* context, int max_reports)
      : top_(new Vproduct_bench{context}), max_reports_(max_reports) {
    top_->clk = 0;
    top_->test_enable = 0;
    top_->stage_valid = 0;
    top_->eval();
    shape_.a_width = top_->a_width;
    shape_.b_width = top_->b_width;
    shape_.terms = top_->terms;
    shape_.subtract = top_->subtract;
    shape_.result_lsb = top_->result_lsb;
    shape_.result_width = top_->result_width;
    shape_.stages = top_->stages;
  }

  ~Bench() { top_->final(); }

  const Shape& shape() const { return shape_; }

  bool shape_fits() const {
    return shape_.terms >= 1 && shape_.terms <= MAX_TERMS && shape_.stages >= 1 && shape_.stages <= 2 &&
           shape_.a_width >= 2 && shape_.a_width <= 64 && shape_.b_width >= 2 && shape_.b_width <= 64 &&
           shape_.terms * shape_.a_width <= 128 && shape_.terms * shape_.b_width <= 128 &&
           shape_.a_width + shape_.b_width + shape_.terms < 127 && shape_.result_width >= 1 &&
           shape_.result_width <= 64 && shape_.result_lsb >= 0 && shape_.result_lsb + shape_.result_width < 127;
  }

  // One clock with the operands applied while the clock is low. The result
  // is compared before the edge too, which catches a path that skips a stage.
  void cycle(const Operands& operands, unsigned valid, bool test_enable, Kind kind) {
    top_->clk = 0;
    top_->test_enable = test_enable;
    top_->stage_valid = valid;
    set_bus(top_->a_bus, operands.a, shape_.a_width);
    set_bus(top_->b_bus, operands.b, shape_.b_width);
    top_->eval();
    compare("before edge");

    top_->clk = 1;
    top_->eval();
    int last = shape_.stages - 1;
    bool last_loaded = valid_at(valid, test_enable, last) && (last == 0 || slot_[last - 1].known);
    for (int s = last; s > 0; s--)
      if (valid_at(valid, test_enable, s))
        slot_[s] = slot_[s - 1];
    if (valid_at(valid, test_enable, 0))
      slot_[0] = Slot{expected_result(shape_, operands), true, operands, kind, false};
    compare("after edge");
    if (last_loaded)
      checked_[slot_[last].kind]++;
    cycles_++;
  }

  unsigned long long checked(Kind kind) const { return checked_[kind]; }
  unsigned long long mismatches() const { return mismatches_; }
  unsigned long long cycles() const { return cycles_; }

 private:
  struct Slot {
    uint64_t expected;
    bool known;
    Operands operands;
    Kind kind;
    bool failed;
  };

  static bool valid_at(unsigned valid, bool test_enable, int stage) { return test_enable || ((valid >> stage) & 1); }

  void set_bus(VlWide<4>& bus, const uint64_t* values, int width) {
    unsigned __int128 packed = 0;
    for (int t = 0; t < shape_.terms; t++)
      packed |= (unsigned __int128)(values[t] & low_mask(width)) << (t * width);
    for (int w = 0; w < 4; w++)
      bus[w] = (uint32_t)(packed >> (32 * w));
  }

  void compare(const char* when) {
    Slot& slot = slot_[shape_.stages - 1];
    if (!slot.known)
      return;
    uint64_t result = top_->result_bus & low_mask(shape_.result_width);
    if (result == slot.expected)
      return;
    compare_failures_++;
    if (!slot.failed) {
      slot.failed = true;
      mismatches_++;
    }
    if (compare_failures_ > (unsigned long long)max_reports_)
      return;
    printf("MISMATCH cycle %llu (%s, %s vector):", cycles_, when, KIND_NAMES[slot.kind]);
    for (int t = 0; t < shape_.terms; t++)
      printf(" a[%d]=%" PRId64 " b[%d]=%" PRId64, t, to_signed(slot.operands.a[t], shape_.a_width), t,
             to_signed(slot.operands.b[t], shape_.b_width));
    printf(" expected=0x%" PRIx64 " result=0x%" PRIx64 " differing=0x%" PRIx64 "\n", slot.expected, result,
           slot.expected ^ result);
  }

  std::unique_ptr<Vproduct_bench> top_;
  Shape shape_;
  Slot slot_[2] = {};
  int max_reports_;
  unsigned long long checked_[KINDS] = {};
  unsigned long long mismatches_ = 0;
  unsigned long long compare_failures_ = 0;
  unsigned long long cycles_ = 0;
};

// ============================================================================
// Main
// ============================================================================

static unsigned long long number_argument(int& i, int argc, char** argv) {
  if (i + 1 >= argc) {
    fprintf(stderr, "product_check: %s needs a value\n", argv[i]);
    exit(2);
  }
  return strtoull(argv[++i], nullptr, 0);
}

int main(int argc, char** argv) {
  unsigned long long pairs = 100000;
  unsigned long long stall_cycles = 100000;
  unsigned long long seed = 1;
  int max_reports = 10;
  std::string name = "product";

  for (int i = 1; i < argc; i++) {
    if (!strcmp(argv[i], "--pairs"))
      pairs = number_argument(i, argc, argv);
    else if (!strcmp(argv[i], "--stall-cycles"))
      stall_cycles = number_argument(i, argc, argv);
    else if (!strcmp(argv[i], "--seed"))
      seed = number_argument(i, argc, argv);
    else if (!strcmp(argv[i], "--max-reports"))
      max_reports = (int)number_argument(i, argc, argv);
    else if (!strcmp(argv[i], "--name") && i + 1 < argc)
      name = argv[++i];
    else if (strncmp(argv[i], "+verilator+", 11)) {
      fprintf(stderr, "product_check: unknown argument %s\n", argv[i]);
      return 2;
    }
  }

  auto start = std::chrono::steady_clock::now();
  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed((int)(seed & 0x7fffffff));
  context->commandArgs(argc, argv);
  Bench bench(context.get(), max_reports);
  const Shape& shape = bench.shape();
  Random random(seed);

  printf("%s: A_WIDTH=%d B_WIDTH=%d TERMS=%d SUBTRACT=0x%x RESULT_LSB=%d RESULT_WIDTH=%d STAGES=%d\n", name.c_str(),
         shape.a_width, shape.b_width, shape.terms, shape.subtract, shape.result_lsb, shape.result_width,
         shape.stages);
  printf("%s: seed %llu\n", name.c_str(), seed);
  if (!bench.shape_fits()) {
    printf("%s: FAIL, the shape does not fit the bench\n", name.c_str());
    return 1;
  }

  unsigned all_valid = (1u << shape.stages) - 1;
  Operands zero = {};

  // corner vectors, back to back
  DigitCoverage coverage;
  std::vector<Operands> corners = corner_vectors(shape, random, coverage);
  for (const Operands& operands : corners)
    bench.cycle(operands, all_valid, false, CORNER);
  for (int i = 0; i < shape.stages; i++)
    bench.cycle(zero, all_valid, false, FILL);

  // random pairs, one a clock
  Operands operands = {};
  for (unsigned long long n = 0; n < pairs; n++) {
    for (int t = 0; t < shape.terms; t++) {
      operands.a[t] = random_operand(random, shape.a_width);
      operands.b[t] = random_operand(random, shape.b_width);
    }
    bench.cycle(operands, all_valid, false, RANDOM);
  }
  for (int i = 0; i < shape.stages; i++)
    bench.cycle(zero, all_valid, false, FILL);

  // random pairs with stages held, and the gates forced open by test_enable
  for (unsigned long long n = 0; n < stall_cycles; n++) {
    for (int t = 0; t < shape.terms; t++) {
      operands.a[t] = random_operand(random, shape.a_width);
      operands.b[t] = random_operand(random, shape.b_width);
    }
    unsigned valid = 0;
    for (int s = 0; s < shape.stages; s++)
      valid |= (unsigned)random.chance(70) << s;
    bench.cycle(operands, valid, random.chance(3), STALL);
  }
  for (int i = 0; i < shape.stages; i++)
    bench.cycle(zero, all_valid, false, FILL);

  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

  // Digit values that no bit pattern can give are listed, not counted as missed
  printf("%s: digit positions a %d, b %d; vectors by digit value -2..+2: b", name.c_str(), coverage.positions[0],
         coverage.positions[1]);
  for (int d = 0; d < 5; d++)
    printf(" %llu", coverage.seen[1][d]);
  printf(", a");
  for (int d = 0; d < 5; d++)
    printf(" %llu", coverage.seen[0][d]);
  printf("\n%s: unreachable digit values:", name.c_str());
  for (const std::string& entry : coverage.unreachable)
    printf(" [%s]", entry.c_str());
  printf("\n");

  bool counts_met = bench.checked(CORNER) == corners.size() && bench.checked(RANDOM) == pairs;
  printf("%s: corner %llu of %zu, random %llu of %llu, stall %llu, cycles %llu, mismatches %llu, %.1f s\n",
         name.c_str(), bench.checked(CORNER), corners.size(), bench.checked(RANDOM), pairs, bench.checked(STALL),
         bench.cycles(), bench.mismatches(), seconds);

  if (bench.mismatches() || !counts_met) {
    printf("%s: FAIL%s\n", name.c_str(), counts_met ? "" : ", a count is short");
    return 1;
  }
  printf("%s: PASS\n", name.c_str());
  return 0;
}
