// ============================================================================
// harness.h
// Test registry and check helpers
// ============================================================================

#ifndef MODEL_TESTS_HARNESS_H
#define MODEL_TESTS_HARNESS_H

#include <cstdarg>
#include <cstdio>
#include <string>
#include <vector>

struct TestContext {
  std::string name;
  std::vector<std::string> failures;

  void fail(const char *format, ...) __attribute__((format(printf, 2, 3)));
  bool check(bool condition, const char *format, ...) __attribute__((format(printf, 3, 4)));
  void note(const char *format, ...) __attribute__((format(printf, 2, 3)));
};

typedef void (*TestBody)(TestContext &);

struct TestRegistration {
  TestRegistration(const char *name, TestBody body);
};

struct TestEntry {
  const char *name;
  TestBody body;
};

std::vector<TestEntry> &test_registry();

#define MODEL_TEST(name)                                           \
  static void name(TestContext &);                                 \
  static TestRegistration registration_##name(#name, name);        \
  static void name(TestContext &test)

#endif
